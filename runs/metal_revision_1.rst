Metal revision 1: a metal-only change tried
===========================================

Metal revision 1 flips bit 0 of ``REVISION.METAL`` on a copy of release 1.3's final top by metal
alone: the bit's net leaves the low tie cell of its pair for the high one beside it. It tries the
metal-only procedure of the integration notes (Metal-only changes) before a fix needs it. It is not
a release, and the released top reads revision 0.

The stage
---------

``flow/metal_eco.tcl`` applies a change list with every cell locked, removes the wires of the nets
that the list touches and routes them again, and ``flow/finish.tcl`` writes the GDS, netlist and
SPEF into ``build/eco/revision_1/``. ``eco/revision_1/source.patch`` sets ``METAL_REVISION`` to 1
and the bench's ``+metal_revision`` to 1 in a copy of the sources, whose synthesis is the change's
equivalence reference. ``signoff/mlsd_top_revision_1.toml`` holds ``[frozen]`` against the released
``build/mlsd_top/final.odb`` with base layers, pins, pin order and outline kept, and V7 to M9.

Before the top, the stage was tried on a copy of the first release 1.3 build's distributor, with a
spare NAND2's input moved from its tie to a register output (2 nets touched):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - the router with every guide
     - untouched wires held
   * - wires in track assignment
     - 45,452 vertical, 31,667 horizontal
     - 27 vertical, 26 horizontal
   * - violations after iteration 0
     - 2,911
     - 0
   * - ``frozen`` nets_rerouted
     - 5,236
     - 2
   * - ``frozen`` with V6 to M9 kept
     - PASS
     - PASS

The first version ran pin access again ahead of the incremental global route, as the top's timing
repair does. Global routing then dropped the wires of every net (11,200 before, 0 after), and the
detailed router routed the whole level again. Without it the wires stay, but the detailed router
still rips up every net that has route guides and drops the wires of every net that has none. The
stage therefore detaches the untouched nets' wires, puts their shapes in as obstructions (391,132
in the distributor), routes the touched nets, and attaches the wires again. With the whole level
rerouted, ``frozen`` also failed M1 on 3,406 via landings, so M1 is not among the kept layers: a new
connection to a cell pin always lands a via on it.

On the top
----------

``make signoff-metal-eco`` ran in a clone of ``95bbbf9`` whose build folder linked to release 1.3's
levels, on a copy of release 1.3's final top (built at ``6d10381``). The stage printed::

    change: disconnect u_revision.g_bit[0].u_low L
    change: disconnect u_revision.g_bit[0].u_high H
    change: connect u_revision.g_bit[0].u_high H u_revision.g_bit[0].low
    metal change: 3 changes, 2 nets rerouted
    held wires: 12351 nets, 494812 obstructions
    [INFO DRT-0199]   Number of violations = 0.

The change's sign-off run (``signoff/mlsd_top_revision_1.toml``, ``--out build/eco/revision_1/signoff``)::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  drc          3 of 4 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mlsd_top_revision_1: run once with --record, and commit it
    SIGNOFF FAIL mlsd_top_revision_1 (not signed off): 29 passed; failed: record; open: drc

- ``frozen``: base layers, pins, pin order, outline and V7 to M9 with 0 changes; figures
  cells_added 0, cells_resized 0, cells_moved 0, nets_rerouted 1 and cells_removed 1. We traced
  the removed cell on the third build's run below. It is the low tie cell, left placed but open.
- ``equiv`` proved the changed netlist equal to the synthesis of the patched RTL (bit 0 from the
  high tie): 131 outputs and 2,237 registers.
- The bench passed on the patched RTL, and ``gatesim`` on both netlists, with ``+metal_revision=1``:
  the registers run reads ``REVISION`` as 1 at gate level.
- ``drc`` is open on the top's 'tool:' row (2,487 M4.W.3 markers on the partitions' SRAM pins),
  listed for this configuration too.
- ``record`` failed: a first run of a new configuration must write its row with ``--record``.
  Timing and power equalled that top's (setup +29.6 ps, hold +8.7 ps, 141.0 mW).

On release 1.3's third build
----------------------------

The release was built again at ``430df3b`` (``runs/release_1_3.rst``), and the change was made
once more on that build's final top, in the same clone, with ``make signoff-metal-eco
SIGNOFF_RECORD=--record THREADS_mlsd_top=4 SIGNOFF_RUN_JOBS_mlsd_top=4``, beside the top's release
run. The stage again printed ``3 changes, 2 nets rerouted`` with no violation left, and the run
read::

    PASS  frozen       8 of 8 items passed
    OPEN  drc          3 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mlsd_top_revision_1 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

``frozen`` gave the same figures as before (nets_rerouted 1, cells_removed 1, every kept layer
with 0 changes). Setup +23.0 ps, hold +11.4 ps and 141.0 mW equal the third build's top, and
``scripts/physical/drc_sram_markers.py`` placed all 2,487 drc markers on the partitions' SRAM pins.
The rows it wrote are in ``runs/signoff.csv``, so that a later run is compared with them.

``make metal-eco-test`` ran on the same top afterwards and passed, with ``frozen`` failing
``base_layers`` on the resized inverter (``spare_0_inv0``, INVx2 gone and INVx3 new) as it must.

The removed tie cell
--------------------

We traced ``cells_removed 1`` in the third build's run from the files that ``frozen`` wrote and
from the two databases. The cell is ``u_revision.g_bit[0].u_low`` (TIELOx1_ASAP7_75t_R), the low
tie cell of bit 0. Nothing deleted it. The change takes its only signal pin off the bit's net, and
the netlists that the sign-off command writes from the released and the changed top read::

    TIELOx1_ASAP7_75t_R \u_revision.g_bit[0].u_low  (.L(\u_revision.g_bit[0].low ));
    TIELOx1_ASAP7_75t_R \u_revision.g_bit[0].u_low  ();

The check reads both netlists with Yosys and counts a cell only when it has a connected signal pin,
which keeps fill and taps out of the figures. A tie cell with its one pin open drops out of the
changed side in the same way, so it is counted as removed. No other cell is missing from either
side.

``base_layers`` compares the master, place and orientation of every instance as OpenROAD reads them
from the two databases, connected or not. The check's two dumps (744,857 instances each) are
identical, and both hold the cell at (59.184, 119.88) um, MY. In the changed database its L pin is
on no net. The open cell is what a metal-only change must leave behind, since its base layers
cannot change. ``structure`` passed with it in the same run.

The rerouted net is ``u_revision.g_bit[0].low``, now driven by the high tie cell. The high cell's
old one-pin net is deleted by the change, but it had no wire in the released top, so no shape goes
with it. A later metal change that leaves a cell with no connected pin will raise
``cells_removed`` in the same way.

The bad input
-------------

``make metal-eco-test`` applies the same list with ``resize spare_0_inv0 INVx3_ASAP7_75t_R`` added.
The first try stopped in the stage itself (ODB-0368, a do-not-touch cell's master), which
``f7b246f`` fixed. Then::

    FAIL  frozen       7 of 8 items passed
            fail base_layers: 2 changes: spare_0_inv0 (INVx2_ASAP7_75t_R gone from 54.594 1.89 MX),
            spare_0_inv0 (INVx3_ASAP7_75t_R new at 54.594 1.89 MX)

as the target expects.
