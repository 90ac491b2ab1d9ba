Engine partition, placement
===========================

Placement of ``mlsd_engine_partition`` in its 136.08 x 91.8 um box, through global placement,
scan stitching, repair and legalization, timed at SS with ideal clocks.

Timing-driven global placement
------------------------------

With ``global_placement -timing_driven`` the stage took 15 to 17 minutes, most of it in the
placer's own resizer passes, and met timing (worst slack +101, +115 and +55 ps on three RTL
revisions). On the fourth revision the first ``repair_design`` after the scan stitch stopped::

    Signal 11 received
     2# sta::dbNetwork::net(sta::Term const*) const
     3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     4# rsz::RepairDesign::repairDriver(...)

The same netlist, stitched and repaired without the placer's resizer passes, ran clean, so the
resizer keeps state from the timing-driven placement that the stitch's edits invalidate. We
dropped ``-timing_driven``: the stitch now edits a netlist that no resizer has seen.

========================== ============= ============= =========
global placement           worst slack   total slack   run time
========================== ============= ============= =========
timing-driven (revision 3) +54.5 ps      0             17 min
routability only           +31.5 ps      0             3 min
========================== ============= ============= =========

The worst path in both is an output port path, ``result_valid[0]`` from engine 0's max-log
register in the west half to the pin at the south-east corner (215 ps against the 270 ps
budget). The recursion loops have the most slack of the engine's register paths: the worst,
a backward-recursion metric, arrives at 714 ps against 930 ps required (+216 ps).

Checks
------

``check_floorplan.tcl`` passes on the last run (utilization 55.2%, SRAMs flush and facing
inward, all pins on the south edge, eight chains of 673 or 674 flops), and SLVT is 27.5% of the
cells (22.5% with timing-driven placement). ``make check-floorplan-test`` shows the check failing
on a copy with one SRAM turned R0 at x = 20 um::

    FAIL  g_engine\[0\].u_engine/g_ram\[0\].u_ram/u_ram flush west, pins east (R0)
    FAIL  no cell within its halo of a macro (fakeram7_64x28 2.0) ...
    FLOORPLAN CHECK FAIL: 2

Hold, global routing overflow and DRC were not run at this stage. The overflow column of the runs
table holds the global placer's final density overflow.

The image shows the last run: standard cells by threshold voltage (grey RVT, orange LVT, red
SLVT), the SRAMs in blue and the pins in black.

.. image:: mlsd_engine_partition_placed.png
