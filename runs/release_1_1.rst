Release 1.1
===========

Release 1.1 adds the forward start of every window (design review R13): each window with a
predecessor starts its forward recursion from a recursion over the predecessor's last 16 samples.
This record holds the release build, the sign-off runs on it, the release runs and what stays
open. Release 1.0 stays as recorded at commit ``1b4bc36`` (``runs/release_1_0.rst``).

The build
---------

The release build ran in an empty build folder of a clean clone. The folder was empty when the
first stage started, and every stage ran in it by ``make``, with the thread count that the Makefile
pins for each level. It ran in steps, with the clone moved forward between them:

================ ================================================ =================================
commit           ``make`` target                                  what it built
================ ================================================ =================================
``8d23cd8``      ``views-mlsd_engine_partition``                  the engine partition, RTL to GDS
                                                                  and its timing views
``4f8909c``      ``views-mlsd_distributor``                       the distributor, RTL to GDS and
                                                                  its timing views
``784a79b``      ``signoff SIGNOFF_RECORD=--record`` (``-j3``)    the top, sign-off runs of all
                                                                  three levels; stopped in the own
                                                                  checks after the top's run
``293caf0``      ``signoff SIGNOFF_RECORD=--record`` (``-j3``)    the top's routing stage again,
                                                                  then every sign-off run and own
                                                                  check
================ ================================================ =================================

A stage runs again only when the content of one of its inputs changes (the Makefile's input
hashes). The commits after ``8d23cd8`` change no input of the engine partition's stages, and those
after ``4f8909c`` none of the distributor's, so every level's layout is the one that ``make`` builds
at ``293caf0``. The engine partition's final netlist came out identical to that of the earlier
clean build at ``b7e462c``, at the same thread count.

Changes since the first release 1.1 build
-----------------------------------------

The first clean build at ``b7e462c`` (previous version of this record) signed off both partitions
but stopped in the top's detailed routing, with the distributor's clock skew at 62.3 ps. Four
changes came after it:

- Top floorplan (``408658d``): the sensor's routing obstruction is rounded inward across the
  vertical channel. Rounded outward to whole global-routing cells it left 0.12 um of M1 to M4
  between the west engine copies' blocked area and the sensor, and detailed routing stopped at 8
  violations after 22 iterations; blocking the copies' edge strips instead made it worse (135
  violations after 9 iterations, reverted in ``01ca832``).
- Distributor clock tree (``4f8909c``, ``flow/cts_mlsd_distributor.tcl``): the ring's SRAMs are
  clocked ahead of their leaves from a BUFx4f instead of a BUFx12. With the BUFx12 their clock pins
  came at 187.1 and 189.3 ps at SS against flops at 213.0 to 249.4 ps, a skew of 62.3 ps over all
  registers against the specification's 60 ps.
- Top timing repair (``784a79b``, ``flow/timing_eco.tcl``): the top's routing stage ends with a
  repair on the extracted routed database. On the top rebuilt on the first build's partitions, the
  reorder buffer's write arbitration met setup by 9.7 ps at global routing and missed it by
  14.9 ps extracted, at 12 endpoints, and six pins were 7 to 13 ps over the 320 ps slew limit.
  Extraction runs in a session of its own (``flow/extract.tcl``): in the same session it dropped
  the router's patches, and in a trial the rerouted database held 151,340 violations 30% into the
  first iteration.
- Partition outputs (``293caf0``): the timing repair buffers each net driven by a partition's output
  whose loads see more than 288 ps of slew, just outside the pin. The top's first sign-off run in
  this build failed on one pin alone: ``place1855/A`` at 331 ps, a BUFx3 32 um from engine copy
  0's ``result_llr[7]``, whose timing view gives the pin 13.75 fF of its own and drives it at about
  14 ps/fF at SS, so that repair_design could not bring it under the limit.

Results
-------

Sign-off runs of the build's last step (``signoff run ... --record``, ``runs/signoff.csv``):

================================ ============================================= =================
item                             result                                        limit
================================ ============================================= =================
engine partition sign-off        OPEN, 26 passed; open: goals (die_area_um2    SIGNOFF PASS
                                 13,527 against 12,500, pending); setup
                                 +28.1 ps SS, hold +4.1 ps TT (+5.2 ps FF), IR
                                 0.32%, 26.5 mW (estimate), 51,998 cells
                                 synthesized, 53,941 placed
distributor sign-off             PASS, 27 passed; setup +15.8 ps SS, hold      SIGNOFF PASS
                                 +10.6 ps FF, IR 0.21%, 16.7 mW (estimate),
                                 9,217 cells synthesized, 10,225 placed
top sign-off                     OPEN, 25 passed; open: drc (the 'tool:' row,  SIGNOFF PASS
                                 2,487 M4.W.3 markers), levels (the engine
                                 partition's OPEN), goals (die_area_um2 88,133
                                 against 84,600, pending); setup +13.7 ps SS,
                                 hold +11.7 ps FF, IR 1.09%, 140.6 mW
                                 (estimate), 0 router violations
bench (every level)              10 runs pass bit-exact at RTL and gate        all pass
                                 level, latency 195 cycles (193 to 195), 8.000
                                 symbols a cycle
flat timing                      PASS: func setup +5.7 ps SS, hold +7.4 ps FF; setup and hold met
                                 shift setup +166.7 ps SS, hold +7.4 ps FF
sensor interface                 PASS: setup 8.805 ns, hold 19.3 ps            ``signoff`` views
sensor supply                    PASS: 18 VDD_SENSOR shapes, none meeting VDD  apart from VDD
                                 or VSS, IR 0.17%
idle power                       PASS: 4.3% (idle 5.6 mW against full load     at most 15%
                                 131.7 mW; estimate)
scan shift                       PASS: 8, 4 and 40 chains; the top's 40 hold   every chain
                                 28,448 flops
SLVT share                       28.8% engine partition, 24.4% distributor,    at most 35%
                                 3.9% top
partition utilization            54.7% to 57.0% in both                        54% (1.5), 58%
clock trees, SS                  engine partition 350.3 ps, skew 39.9 ps;      400/300/700 ps;
                                 distributor 231.3 ps, skew 48.7 ps;           60/60/150 ps
                                 top 650.0 ps, skew 136.5 ps, levels within
                                 33.7 ps, partition clock pins at most
                                 31.5 ps of slew; all PASS
drc markers on SRAM pins         PASS: 2,487 of 2,487 M4.W.3 markers on the    every marker
                                 M4 supply pins of SRAMs inside the partitions
four-state run                   PASS                                          no unknown
hand-off views                   PASS: every view of the three levels read     read back
                                 back (``make handoff-check``)
================================ ============================================= =================

The top's scan chains turn at the die center: 2 crossings each of the three clk chains (665 to
666 flops) and none of the apb_clk chain (placement log of the build). The picture
``runs/mlsd_top_routed_1_1.png`` is drawn by ``scripts/physical/layout_window.py`` from this build's
top GDS.

Release runs
------------

After the sign-off runs of the last step, ``signoff run --release`` ran once on each level in the
same clone, on the same databases, each with ``--out`` to a folder of its own, the partitions'
while the top's run and own checks went on::

    SIGNOFF PASS mlsd_distributor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_engine_partition (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 26 passed; failed: drc, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

A release run allows nothing open, so the pending rows count as failures there. Each release run
compared its figures with ``runs/signoff.csv`` (``record``: 20, 20 and 21 items passed). The clone
holds no lock to compare against, so lock is not applicable in these runs; ``signoff run
signoff/NAME.toml --only lock`` in the project's checkout passes for each level.

The top's first run
-------------------

The top's first sign-off run in this build, at ``784a79b`` before the partition output buffers,
read 24 passed; failed: electrical; open: drc, levels, goals. Its one failure::

    fail slew/func/SS: 1 pins over; worst place1855/A 0.3311 ns (at most 0.32)

Its setup slack was +13.3 ps at SS and hold +11.7 ps at FF. Before it, the timing repair had found
4 endpoints under setup by up to 13.4 ps on the extracted routed top (the status sender's
``status_data`` and the reorder buffer's ``write_data``), and met them by five threshold swaps, one
upsize and one pin swap, with 9 buffers for slew. Its own checks were stopped when the routing
stage was run again.

Open in this release
--------------------

- The engine partition's die area (13,527 um2) and the die's (88,133 um2) against release 1.0's
  locked goals (12,500 and 84,600 um2), pending in ``signoff/pending`` with their reason
  (floorplan, Partition sizes).
- The top's drc 'tool:' row: 2,487 M4.W.3 markers, every one on the M4 supply pins of an SRAM
  inside a partition, which the top's run does not draw; each partition's own run passes drc, and
  ``scripts/physical/drc_sram_markers.py`` stands in and passes.
- The top's levels item, open while the engine partition's verdict is OPEN.
- EP = 1's forward start is elaborated, not simulated (design review R17).
- Engine partition mutant survivor 98 (the warm-up sample register's load enable stuck at 1),
  held equivalent.
