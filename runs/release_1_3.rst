Release 1.3
===========

Release 1.3 makes the block ready for a late fix. Every level carries spare cells, and the top has
a read-only metal revision field whose bits come from tie cells, so that a fix after the base
layers are made needs only new metal masks and the chip can tell its metal revisions apart. The
RTL freeze opened for the revision field alone (specification, RTL freeze). The metal-only
procedure was tried on a copy of this build's top (``runs/metal_revision_1.rst``). Releases 1.0 to
1.2 stay as recorded at commits ``1b4bc36``, ``24d3e3c`` and ``9b7eb6f``.

The build
---------

Each attempt was one ``make -j3 signoff SIGNOFF_RECORD=--record`` in an empty build folder of a
clean clone, with the lock beside the clone, so that every sign-off run compared it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what ran
     - outcome
   * - ``6bc497d``
     - both partitions to GDS, the distributor's sign-off run, the engine partition to its finish
       stage
     - Stopped. The distributor's run failed bench, gatesim, coverage and mutants, every one on
       the registers run alone (``no +metal_revision given``): the partitions' own design files
       gave that run no expected revision. Every layout item passed. The build was stopped and
       its folder set aside.
   * - ``6d10381``
     - the whole invocation, from an empty folder
     - Ran to its end and failed on two own checks. Both partitions SIGNOFF PASS, the top
       OPEN on the drc 'tool:' row alone. ``own-checks-test`` stopped in the spare check's bad
       input (ODB-0362: the case could not remove a do-not-touch cell), before the check ran;
       ``d721dca`` fixed the case, and ``make own-checks-test`` in a clone of ``d721dca`` on this
       build's databases then passed. The top's clock tree missed its skew target, 159.1 ps
       against 150.
   * - ``430df3b``
     - the whole invocation, from an empty folder
     - Ran to its end. Both partitions SIGNOFF PASS, the top OPEN on the drc 'tool:' row alone,
       and every own check passed, ``own-checks-test`` and the top's clock tree among them. The
       invocation ends 'not signed off' on the top's mark, since only SIGNOFF PASS counts.

``6d10381`` changes only the partitions' bench settings (``designs/*.json``), so the layouts of
the first two attempts are the same up to where the first one stopped. Between ``6d10381`` and
``430df3b`` the build reads new files in two places. The spare check's bad input lifts
do-not-touch before it removes a cell (``d721dca``), and the top's tree stage delays a register
that comes out far ahead of the others (``430df3b``, below). The rest changed the metal-only stage,
its sign-off configuration, documents and records. Both partitions came out of the third attempt
with the figures of the second, to the last digit. The figures below are the third attempt's.

The top's clock skew
--------------------

In the second attempt the top's clk skew was 159.1 ps at SS, against 150 ps in the specification's
clock tree targets (124.1 ps in release 1.2). One register set it. The datapath gate's enable flop
(``u_core_control.datapath_enable``) hung on a leaf 190 um away, so the tree stage moved it to the
register tree's root as a far register. The long-wire repair then buffered its new wire with fast
cells, and it was clocked at 580.9 ps, 36 ps ahead of the earliest other register (617.0 ps). The
placement estimate at the end of the tree stage showed the same gap (649.1 against 685.8 ps).

The tree stage now ends with one more step. A register of the top's own that is more than 15 ps
earlier than the fifth percentile of their arrivals gets a buffer beside its clock pin, one a
round. The stage's log of the third attempt::

    early register u_core_control.datapath_enable$_DFF_P_/CLK: 612.1 ps against a floor of 624.5 ps, buffer 1 beside it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, clk at SS, final layout
     - second attempt (``6d10381``)
     - third attempt (``430df3b``)
   * - earliest register
     - 580.9 ps (``datapath_enable``)
     - 611.1 ps
   * - latest register
     - 740.0 ps
     - 744.0 ps
   * - skew (limit 150 ps)
     - 159.1 ps, MISS
     - 132.9 ps, PASS
   * - mean insertion (limit 700 ps)
     - 653.8 ps
     - 657.2 ps
   * - setup SS, hold FF (sign-off)
     - +29.6 ps, +8.7 ps
     - +23.0 ps, +11.4 ps

Changes
-------

- Metal revision field (``04ac94c``): ``REVISION.METAL`` at 0x028, four bits, each driven by one
  of a TIEHI/TIELO pair that ``rtl/mlsd_revision.sv`` instantiates, chosen by the package constant
  ``METAL_REVISION`` (0). The flow places each pair side by side at its loads and keeps it
  do-not-touch and FIRM. The bench reads the field against ``+metal_revision``, and fails without
  it.
- Spare cells (``6bc497d``): clusters of 17 cells, one in each square of the level's spare pitch
  that holds registers (floorplan notes, Spare cells). The spare flops are on the clock branch of
  the register nearest their cluster and on its scan chain. ``scripts/spares/list.tcl`` checks
  them and writes the hand-off list.
- Metal-only change stage (``6bc497d``, ``2e39603``, ``fa14c76``, ``95bbbf9``), reviewed at its
  limits before the build (design review, Release 1.3), tried as metal revision 1.

Results
-------

Sign-off runs of the build (``signoff run ... --record``, ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - result
     - limit
   * - engine partition sign-off
     - PASS, 28 passed; setup +11.9 ps SS (``result_llr[17]`` output budget; +81.1 ps inside),
       hold +3.6 ps FF, IR 0.32%, 26.56 mW (estimate), 51,998 cells synthesized
     - SIGNOFF PASS
   * - distributor sign-off
     - PASS, 28 passed; setup +7.2 ps SS (``status_target[11]`` output budget; +25.4 ps inside),
       hold +11.0 ps FF, IR 0.20%, 16.76 mW (estimate), 9,217 cells synthesized
     - SIGNOFF PASS
   * - top sign-off
     - OPEN, 28 passed; open: drc (the 'tool:' row, 2,487 M4.W.3 markers, tried again, same
       cause); setup +23.0 ps SS (``u_engine_partition_2/status_busy[1]`` to
       ``u_status_sender.status_data[99]``), hold +11.4 ps FF (``apb_pwdata[1]``), IR 1.10%,
       141.0 mW (estimate), 9,339 cells synthesized
     - SIGNOFF PASS
   * - bench (every level)
     - 10 runs pass bit-exact at RTL and gate level; ``REVISION`` reads 0
     - all pass
   * - flat timing
     - PASS: func setup +12.4 ps SS, hold +9.0 ps FF
     - setup and hold met
   * - sensor interface and supply
     - PASS: setup 8.799 ns, hold 19.0 ps; VDD_SENSOR apart, IR 0.17%
     - ``signoff`` views
   * - spare cells
     - PASS at every level: 39, 8 and 15 clusters (663, 136 and 255 cells), every register within
       reach, every revision tie pair within 0.65 um; the lists are in the hand-off folders
     - 1 to 2%, reach 20/28/24 um
   * - scan shift
     - PASS: 8 chains (6,283 flops), 4 chains (1,431 flops) and the top's 40 chains (28,814
       flops), spare flops included
     - every chain
   * - clock trees, SS
     - engine partition 345.8 ps, skew 33.3 ps; distributor 232.7 ps, skew 50.0 ps; top 657.2 ps,
       clk skew 132.9 ps (611.1 to 744.0 ps), levels within 25.9 ps, partition clock pins at most
       30.7 ps of slew, all PASS
     - 400/300/700 ps; 60/60/150 ps
   * - SLVT share
     - 28.8% engine partition, 24.1% distributor, 5.5% top
     - at most 35%
   * - partition utilization, spares counted
     - engine partition 55.4% to 57.8%, distributor 55.1% to 57.8%
     - 54% (1.5), 58%
   * - idle power
     - PASS: 4.3% (idle 5.66 mW against full load 132.6 mW; estimate)
     - at most 15%
   * - partition port buffers, drc markers on SRAM pins, four-state run, hand-off views
     - PASS each (2,487 of 2,487 markers; every view of the three levels read back)
     - 

Before and after the spares
---------------------------

Release 1.2's build (no spares) against this one. Cells are the placed instances without fill
(taps included), from the spare check and the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - engine partition
     - distributor
     - top
   * - spare clusters, cells, share
     - 39, 663, 1.18%
     - 8, 136, 1.20%
     - 15, 255, 1.43%
   * - farthest register from a cluster
     - 15.5 um (reach 20)
     - 20.9 um (reach 28)
     - 14.2 um (reach 24)
   * - cells with spares (1.3)
     - 56,182
     - 11,367
     - 17,786
   * - cells without spares (1.3, 1.2)
     - 55,519, 55,481
     - 11,231, 11,279
     - 17,531, 17,268
   * - utilization, start to final (1.3, 1.2)
     - 55.4% to 57.8%, 54.7% to 57.1%
     - 55.1% to 57.8%, 54.7% to 57.5%
     - (no limit at the top)
   * - setup, SS (1.3, 1.2)
     - +11.9 ps, +21.0 ps
     - +7.2 ps, +10.2 ps
     - +23.0 ps, +25.1 ps
   * - hold, FF (1.3, 1.2)
     - +3.6 ps, +5.0 ps
     - +11.0 ps, +11.4 ps
     - +11.4 ps, +10.0 ps
   * - power, TT workload (1.3, 1.2; estimates)
     - 26.56 mW, 26.5 mW
     - 16.76 mW, 16.7 mW
     - 141.0 mW, 140.5 mW
   * - SLVT share (1.3, 1.2)
     - 28.8%, 28.8%
     - 24.1%, 24.0%
     - 5.5%, 5.9%

The spare cells add 0.67 points to the engine partition's start and 0.37 to the distributor's, so
the engine partition starts 0.1 point inside its band and the distributor ends 0.2 point under its
ceiling; no box changed. The partitions' worst setup paths are output budgets to their ports
(``result_llr[17]``, ``status_target[11]``), whose placement moved with the spares. Their paths
inside kept +81.1 and +25.4 ps. The idle ratio is 4.3% (idle 5.66 mW against 132.6 mW at full load, estimates) against 4.2% in
release 1.2. The spare flops on ungated branches clock while the engines are idle.

Release runs
------------

After the sign-off runs, ``signoff run --release`` ran once on each level in the same clone, on the
same databases, each with ``--out`` to a folder of its own::

    SIGNOFF PASS mlsd_distributor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_engine_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top's release run failed drc alone, on the same 2,487 M4.W.3 markers, since a release run takes
no pending row. Every other item passed, record among them.

What was not run or not met
---------------------------

- Metal revision 1's run on this build is open on the drc 'tool:' row alone
  (``runs/metal_revision_1.rst``).
- The top's drc stays on its 'tool:' row, and ``scripts/physical/drc_sram_markers.py`` passes in
  its place.
- The spare cells have not been used by a functional fix. The trial moved a revision bit and, on
  the distributor, one spare gate input.
