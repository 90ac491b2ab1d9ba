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

The distributor clocks its SRAMs ahead of the leaf nearest them, since its SRAM views ask 50 ps
of hold and from the leaf they were clocked after their write registers (727 hold buffers at its
tree stage, 489 in the rebuilt partition). How it does so changed in the second closing pass
(below).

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

Second closing pass: partition skew
-----------------------------------

The closing build's partitions missed the specification's 60 ps skew (``scripts/physical/clock_tree.py``,
SS, extracted): 64.4 ps in the engine partition and 68.4 ps in the distributor. We read the
arrival at every clock buffer's input and output at SS from the final database and SPEF:

- Engine partition: one flop, ``g_engine[0].u_engine/u_forward_branch/delta[13]``, hung on a
  branch net beside four leaf buffers, one buffer short of its tree (path depth 3 to 4 in the
  builder's report). It was clocked at 295 ps against 323 to 358 ps for the other 2,606 of its
  root. Without it the root spans 36 ps.
- Distributor: each SRAM's clock pin (25 fF in the kit's view, about twenty BUFx12 inputs) was
  wired to a branch net, one buffer ahead of its leaf. Those two branches had 70 ps of slew at SS
  against 21 to 39 ps on the others, and their leaves were 45 ps late (flops at 280 to 295 ps
  against 235 to 266 ps).

Both are fixed in ``flow/cts.tcl``. A register that the builder leaves on a branch net joins its
tree's nearest leaf, and an SRAM clocked ahead of its leaf gets a BUFx12 of its own beside the pin,
driven from the net that feeds the branch buffers. Judged on the distributor's tree database
before the rebuild (placement parasitics, SS): the SRAM buffers gave skew 47 ps, an upsized branch
driver (BUFx24) 69 ps, a buffer off the branch net itself put the SRAMs after their write
registers (hold -25 ps at their pins before repair). The rebuilt partitions, extracted:

=================== ============ ============ ============ ============
figure at SS        engine       engine       distributor  distributor
                    before       after        before       after
=================== ============ ============ ============ ============
mean insertion      340.6 ps     340.7 ps     252.7 ps     252.9 ps
skew                64.4 ps      45.5 ps      68.4 ps      49.9 ps
verdict             MISS         PASS         MISS         PASS
=================== ============ ============ ============ ============

Second closing pass: the top's far registers
--------------------------------------------

The builder hung a few of the top's own ``clk`` registers on leaves far from them: the datapath
gate's enable flop in the east channel on a leaf at the west side channel 190 um away (825 ps at
SS before routing, against 640 to 700 ps for the rest), and the reset synchronizer's first stage
100 um below its leaf. ``flow/cts_mlsd_top.tcl`` now moves a register that stands farther than
``clock_wire_limit`` from its leaf buffer to the net on its own way from the clock root whose
arrival, plus 0.83 ps per um to the register, comes nearest a target, and the long-wire repair
then buffers its new wire. Aimed at the mean of the top's registers (606.6 ps), the two moved
registers landed at 562 and 570 ps in the closing build's routed top, 20 ps ahead of every other
register::

    TARGET mlsd_top clk skew 562.0 to 721.8 ps over 1998 registers: 159.8 ps (at most 150) FAIL

Without them the spread is 581.6 to 721.8 ps. The target is now the middle of the other
registers' spread. With it the datapath enable flop took the same net, and ten status flops at
the west side channel, the latest registers before, were moved ahead of their leaf. The rebuilt
top (closing build, extracted, SS)::

    TARGET mlsd_top clk mean insertion over 1998 registers: 599.8 ps (at most 700) PASS
    TARGET mlsd_top clk skew 563.4 to 688.5 ps over 1998 registers: 125.1 ps (at most 150) PASS
    TARGET mlsd_top apb_clk skew 203.0 to 208.9 ps over 217 registers: 5.8 ps (at most 100) PASS
    TARGET mlsd_top between-level u_engine_partition_0 mean 629.2 ps (pin 288.5 + mlsd_engine_partition 340.7) vs top 599.8 ps: 29.4 ps (at most 50) PASS
    TARGET mlsd_top partition clock pin u_engine_partition_2/clk slew: 31.4 ps (at most 45) PASS

=============================== ============ ============ ============
figure at SS                    mean target  middle       limit
=============================== ============ ============ ============
clk skew                        159.8 ps     125.1 ps     150 ps
clk mean insertion              606.6 ps     599.8 ps     700 ps
worst between-level difference  27.8 ps      29.4 ps      50 ps
worst partition clock pin slew  31.6 ps      31.4 ps      45 ps
=============================== ============ ============ ============

The earliest register is still the datapath enable flop (563.4 ps, 13 ps ahead of the gated
datapath registers), so the 0.83 ps/um estimate runs long on that wire.

Third closing pass
------------------

The top was rebuilt on the partitions' corrected timing views (``runs/top_crossing.rst``, Third
closing pass). Its tree took the same far-register moves, but the sign-off run then failed clock
slew at one register::

    FAIL  clocks       14 of 16 items passed, 602 s
            fail slew/func/TT: 63.009 ps (at most 60), u_core_control.datapath_enable$_DFF_P_/CLK; 1 of 2213 pins over

The datapath enable flop (258.7, 105.8 um) stands in the horizontal channel east of the sensor and
had been moved to the register tree's root net, whose buffer stands west of the sensor at
(156.5, 97.5 um). The long-wire repair split that wire, and its last buffer fell in the rows' gap
at the sensor (x 193.6 to 217.6 um). Detailed placement moved it to (213.5, 4.1 um) at the foot of
the vertical channel, so the flop was fed over 147 um of wire from there. A far register whose
new driver stands farther than ``clock_wire_limit`` away now gets a buffer of its own beside it
(five registers in this build), and the long wire ends at that buffer's input instead of the
flop's clock pin.

With the buffers in place the routed top's levels moved apart. The level balance had stopped at
17.4 ps between the partitions' register mean and the top's in the placement estimate, but after
routing the top's registers came 33 ps earlier than estimated::

    TARGET mlsd_top between-level u_engine_partition_0 mean 630.9 ps (pin 290.2 + mlsd_engine_partition 340.7) vs top 577.3 ps: 53.6 ps (at most 50) FAIL

The balance now counts the top's mean 33 ps (``top_clock_estimate_late``) earlier than the
estimate. It added a third round of branch buffers (top 640.7 ps against partitions 627.8 ps in
the estimate), and the final top reads::

    TARGET mlsd_top clk mean insertion over 1998 registers: 635.5 ps (at most 700) PASS
    TARGET mlsd_top clk skew 598.8 to 730.2 ps over 1998 registers: 131.4 ps (at most 150) PASS
    TARGET mlsd_top between-level u_distributor mean 605.0 ps (pin 352.1 + mlsd_distributor 252.9) vs top 635.5 ps: 30.5 ps (at most 50) PASS
    TARGET mlsd_top between-level u_engine_partition_0 mean 631.1 ps (pin 290.4 + mlsd_engine_partition 340.7) vs top 635.5 ps: 4.4 ps (at most 50) PASS
    TARGET mlsd_top partition clock pin u_engine_partition_2/clk slew: 31.4 ps (at most 45) PASS

=============================== ============ ============ ============ ============ ============
figure at SS                    second pass  new views    far buffers  final        limit
=============================== ============ ============ ============ ============ ============
clk skew                        125.1 ps     not run      130.0 ps     131.4 ps     150 ps
clk mean insertion              599.8 ps     not run      577.3 ps     635.5 ps     700 ps
worst between-level difference  29.4 ps      not run      53.6 ps      30.5 ps      50 ps
register clock slew at TT       met          63.0 ps      met          met          60 ps
=============================== ============ ============ ============ ============ ============

The slew row is from sign-off's clocks check and the other rows from
``scripts/physical/clock_tree.py``. The far-buffer build's sign-off run is void for the levels check
(``runs/top_crossing.rst``), but its clocks check stands.

The distributor's registers now run 30.5 ps ahead of the top's, and the engine partitions' 4 to
8 ps. The 33 ps offset is this build's own measurement. The second pass's build, with the same
estimate, read 29.4 ps after routing, so the estimate's error changes from build to build.
