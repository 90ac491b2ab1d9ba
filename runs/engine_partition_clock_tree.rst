Engine partition, clock tree and post-tree repair
=================================================

``flow/cts.tcl`` takes the placed partition through the clock tree and repairs setup and hold at
the SS and FF corners together. The first runs used the placement of revision 3 (47,225 cells),
the last one the committed placement (49,263 cells).

Dummy loads
-----------

The tree builder stopped on its first run::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx6p67_ASAP7_75t_R.

We build the tree with ``-dont_use_dummy_load``. The ungated port registers are still balanced to
the two gated trees, by seven BUFx12 delay buffers that the builder puts ahead of their branch.

Hold repair that stalled on the input ports
-------------------------------------------

The first hold repair added buffers for ten minutes without moving its worst endpoint::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
          100 |       0 |     103 | ... | -58.192 | -4786.471 | edge_valid$_DFF_P_/D
          440 |       0 |     511 | ... | -58.192 | -4702.733 | edge_valid$_DFF_P_/D

The input ports drove their port registers with no cell between (``feed_valid`` straight into
``edge_valid``), and the repair made no headway on those endpoints. Sign-off also
asks for a buffer at every switching port. The stage now runs ``buffer_ports -inputs`` (97
buffers) and stops on an output that is driven by anything but a buffer or an inverter. The
repair then converged, with 1,633 hold buffers at a margin of 20 ps.

Input window at global route
----------------------------

A trial global route of that database missed setup on the input ports at SS::

     700.00 1115.03 ^ input external delay
    ... five hold buffers and the port buffer, 192 ps ...
                   -4.86   slack (VIOLATED)    feed_data[9] -> edge_data[9]

An input's window is narrow: the port budget counts from the register nearest the mean arrival,
so on-chip variation takes about 45 ps from setup at SS and 20 ps from hold at FF, and a hold
buffer is about 2.2 times slower at SS than at FF. The 20 ps hold margin at FF cost 45 ps of
setup at SS. We lowered the margin to 10 ps, which still covers the 4 to 6 ps by which flat
timing reads a block's hold worse.

Tie cells
---------

The same trial showed the loads of one net over the slew limit, the worst at 389 ps against 320. Each engine
had one TIELO cell for 86 loads, spread over 80 um (engine 1's tie cell sat at the east edge,
x = 133 um, its loads at x = 55 to 73 um). ``repair_tie_fanout`` now gives every load a tie cell
beside it (172 cells). The loads are constant inputs that synthesis kept at module boundaries.

Result on the committed placement
---------------------------------

============================== ============== ============== ==============
after the tree, before repair  setup SS       hold SS        hold FF
============================== ============== ============== ==============
placement estimate             +14.4 ps       -45.2 ps       -30.4 ps
after repair                   +10.4 ps       +23.6 ps       +10.0 ps
============================== ============== ============== ==============

- 590 BUFx12 clock buffers, four levels below each clock gate, 475 hold buffers (337 endpoints),
  7,082 um2 of cells and macros, 59% of the box.
- Mean clock arrival at the registers 367.8 ps at SS and 195.5 ps at FF. Every register lies
  within 19 ps of the mean at both corners, against sign-off's 50 ps at ports. The 174 ungated
  port registers arrive 15 ps (SS) and 17 ps (FF) ahead of the mean.
- The SRAMs hang on the leaf nearest their clock pin (2 to 7 um away) and arrive 14 to 19 ps
  after the mean at SS.

The worst setup path after repair is an output, ``result_llr[10]`` from engine 0's max-log
register in the west half (+10.4 ps against the 700 ps output budget).
