Top clock tree
==============

The first full pass left three faults in the top's clk tree, all read in its sign-off and own
checks:

- Clock slew 93.8 ps against 60 ps at TT on 83 of 2,213 register clock pins (sign-off, clocks),
  the status sender's flops on leaves of the port's register tree.
- The engine partitions' clock pins were wired straight from the macro tree's branch buffers, up to
  150 um away, with 225 ps of slew at SS. A hold path inside engine partition 0 that has +8.8 ps
  in the partition's own sign-off read -4.0 ps in flat timing.
- Flat setup -14.7 ps at SS from engine partition 1's status flag to the top's status sender: the
  partition's flop was clocked at 607 ps and the status flop at 509 ps.

The specification now states targets for each level and between levels (specification, Clock tree
targets), and ``scripts/physical/clock_tree.py`` holds them. On the first pass's layouts it read
(SS, extracted, no derates)::

    TARGET mlsd_top clk skew 524.0 to 604.3 ps over 1998 registers: 80.3 ps
    TARGET mlsd_top between-level u_engine_partition_0 mean 576.4 ps (pin 225.5 + 350.9) vs top 537.9 ps: 38.5 ps
    TARGET mlsd_top partition clock pin u_engine_partition_0/clk slew: 229.3 ps (at most 45) FAIL
    TARGET mlsd_top partition clock pin u_engine_partition_2/clk slew: 121.6 ps (at most 45) FAIL

Changes
-------

The top's own tree steps are in ``flow/cts_mlsd_top.tcl``, after the tree builder's run:

- Each partition clock pin gets a BUFx12 3 um outside the pin.
- The reorder SRAMs' clock pins, hung on the leaf nearest them, get a buffer of their own (they had
  given their leaf's flops 108 ps of slew at SS before routing).
- Clock wires longer than 60 um are buffered (``repair_clock_nets``).
- A leaf whose worst register clock pin has more than 45 ps of slew at the slow corner is cut into
  groups of at most eight registers within 15 um, each with a buffer at its center.
- The partitions' register mean (clock pin plus the view's ``max_clock_tree_path``) is compared with
  the top's, and while the partitions are more than 20 ps later, each branch of the top's own
  registers gets a buffer where it leaves the partitions' way from the port.

The distributor hangs its SRAMs' clock pins one buffer ahead of the leaf nearest them, since its
SRAM views ask 50 ps of hold and from the leaf they were clocked after their write registers
(727 hold buffers at its tree stage, 489 in the rebuilt partition).

Trials
------

Each change was judged on the clock tree stage of a trial top, placed on the partitions' previous
views, with an own session at one corner before routing (``estimate_parasitics -placement``, SDC
derates in). Worst register clock-pin slew at TT and the means at SS:

============================================ ========= ========= ========= ================
tree                                         slew TT   top mean  engines   engine pin slew
============================================ ========= ========= ========= ================
first pass (the flow's tree alone)           152 ps    634 ps    637-652   170-225 ps (SS)
partition pin buffers, SRAM buffers, 60 um   57 ps     586 ps    621-629   39 ps
and slow leaves split                        40 ps     586 ps    621-629   39 ps
new pins (trial placement), then balanced    42 ps     595 ps    618-621   35 ps
============================================ ========= ========= ========= ================

The closing run's figures on the routed top follow.
