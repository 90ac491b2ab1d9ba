Top, placement
==============

The top was placed with the partitions as macros, using views written from the placed
partitions (``flow/abstract.tcl``).

First run
---------

The first run missed by 84 ps at an input of the distributor::

    Startpoint: sample_valid (input port clocked by clk)
    Endpoint: u_distributor (rising edge-triggered flip-flop clocked by clk)
    -475.31  494.69   macro clock tree delay
    -136.67  358.02   library setup time
             -79.07   slack (VIOLATED)

The partition views had been written from the placed netlist, before any clock tree, so their
clock pins carried the delay of an unbuffered net with 1,400 sinks (475 ps minimum and 2,682 ps
maximum clock tree path at the distributor's clock pin). ``flow/abstract.tcl`` now builds a first
clock tree for the views alone before writing them. The distributor's clock tree path became 263
to 315 ps and the engine partition's 411 to 535 ps.

================================== ============= =============
top run                            worst slack   total slack
================================== ============= =============
views without a tree               -84.3 ps      -220.6 ps
views with a first tree            +8.0 ps       0
the same, routability-driven only  +4.7 ps       0
================================== ============= =============

The last run follows the partitions in dropping timing-driven global placement (see the engine
partition's placement record). Its worst core path is the OR of the engines' ``status_busy``
outputs across the die into the status snapshot register, 923 ps with 11 wire repeaters. The
APB slave's read is combinational from ``apb_paddr`` to ``apb_prdata``, which leaves it 700 ps
between the two 4.5 ns budgets (+10 ps in the second run).

Checks
------

``check_floorplan.tcl`` passes: 2:1 outline, engine copies NW R0, SW MX, NE MY, SE R180,
channels of at most 12 um, sensor upright at the die center with its M1 to M4 blockage, reorder
SRAMs facing west, SLVT at 6.0% of the cells, four top chains (665, 665 and 666 flops on clk, 217 on apb_clk). The power grid
connects VDD, VSS and VDD_SENSOR. The partitions' views are estimates from their placed
netlists, and the partitions' own paths are not in the top's figures. IR drop, hold, routing and
DRC were not run.

.. image:: mlsd_top_placed.png
