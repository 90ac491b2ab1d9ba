Release 1.2
===========

Release 1.2 changes the block at its partitions' edges and in the top's margins. Both partitions
buffer every data and control port at its pin, their views carry the partitions' own derates in
their setup and hold arcs, flat timing counts the port budgets from the top's own reference
register, and the reorder buffer registers its write grant. The RTL freeze opened for the last
change alone, with the top's worst path of release 1.1 as its reason (design review, Release 1.2).
Releases 1.0 and 1.1 stay as recorded at commits ``1b4bc36`` and ``24d3e3c``.

The build
---------

The release build started as one ``make -j3 signoff SIGNOFF_RECORD=--record`` in an empty build
folder of a clean clone of ``9170c0c``, with the lock beside the clone, so that every sign-off run
compared it. It did not end as one invocation. Two faults stopped it, the second one twice. Each
was fixed and the clone moved forward, in the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - commit
     - what ran in the build folder
     - why
   * - ``9170c0c``
     - ``make -j3 signoff SIGNOFF_RECORD=--record``: both partitions from RTL to the engine
       partition's detailed routing, the distributor's first sign-off run
     - the release build
   * - ``58715bc``
     - The clone moved forward while the engine partition was in detailed routing, so the same
       invocation ran the engine partition's finish stage and all after it with the fix, the
       engine partition's sign-off and the top up to its routing stage, which failed. Beside
       it, ``make finish-mlsd_distributor views-mlsd_distributor`` reran the distributor's finish
       stage and its views (nothing upstream of them had changed) before the top read them, and
       ``make signoff-mlsd_distributor SIGNOFF_RECORD=--record`` ran its sign-off again.
     - The distributor's first run failed grid and ir: 590 supply pins of its 295 port buffers
       were on no net, since global_connect skips cells marked do-not-touch.
   * - ``efd7693``, ``daa1823``
     - ``make -j3 signoff SIGNOFF_RECORD=--record -o signoff-mlsd_engine_partition -o
       signoff-mlsd_distributor``: the top's routing stage and all after it. The partitions'
       sign-off runs were kept, since nothing of theirs had changed.
     - The top's timing repair stopped twice in detailed routing on ``DRT-1231``, a flop pin with
       no access point, and the failed stage took the routed database with it.

A stage runs again only when the content of one of its inputs changes (the Makefile's input
hashes), so every level's layout is the one that ``make`` builds at ``daa1823``, except the two
steps named above, which ran by hand the same targets that the invocation would have run. The
commits after ``daa1823`` change records, documents and the sign-off's pending text only.

Changes
-------

- Partition port buffers (``d0568f4``): every data and control port of both partitions meets one
  buffer at its pin, BUFx2 at inputs and BUFx4f at outputs, kept from repair. The engine
  partition's worst output drive in its SS view fell from 14.10 to 3.58 ps/fF of transition and
  its largest output pin load from 14.02 to 0.44 fF; the distributor's from 14.10 to 3.58 ps/fF
  and from 8.55 to 0.54 fF (integration notes, Partition ports). Setup slack fell from +28.1 to
  +21.0 ps in the engine partition and from +15.8 to +10.2 ps in the distributor.
- Views with the partitions' derates (``f16ec02``, ``9170c0c``): ``flow/view_derate.tcl`` moves
  each check table by what the level's derates change in its port's worst check.
- Flat timing's reference (``356e664``): port budgets count from the register that the top's own
  sign-off took as its mean clock arrival (its effective SDC). The top's repair lost its 25 ps
  input margin.
- Reorder write grant (``c55d515``): the grant and the request are registers. The top's worst
  setup path of release 1.1 (``u_reorder.hold_full[0]`` to ``write_data``) is gone: in this build
  ``write_data`` meets setup by 313.2 ps at SS, the grant by 74.5 ps and the request by 156.8 ps
  (the flow's extraction of the routed top). The reference model is unchanged, since the block's
  outputs keep their order and timing; the top bench passed bit-exact at RTL and gate level.
- Supply pins of do-not-touch cells (``58715bc``) and the top's timing repair (``efd7693``,
  ``daa1823``), the fixes of the build's faults above.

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
     - PASS, 28 passed; setup +21.0 ps SS, hold +3.9 ps TT (+5.0 ps FF), IR 0.32%, 26.5 mW
       (estimate), 51,998 cells synthesized, 53,976 placed
     - SIGNOFF PASS
   * - distributor sign-off
     - PASS, 28 passed (its second run, at ``58715bc``); setup +10.2 ps SS, hold +11.4 ps FF, IR
       0.21%, 16.7 mW (estimate), 9,217 cells synthesized, 10,429 placed
     - SIGNOFF PASS
   * - top sign-off
     - OPEN, 28 passed; open: drc (the 'tool:' row, 2,487 M4.W.3 markers); setup +25.1 ps SS,
       hold +10.0 ps FF, IR 1.09%, 140.5 mW (estimate), 0 router violations, 9,364 cells
       synthesized, 11,431 placed
     - SIGNOFF PASS
   * - bench (every level)
     - 10 runs pass bit-exact at RTL and gate level, latency 195 cycles, 8.000 symbols a cycle
     - all pass
   * - flat timing
     - PASS: func setup +16.9 ps SS, hold +8.0 ps FF; shift setup +132.9 ps SS, hold +8.0 ps FF
     - setup and hold met
   * - partition port buffers
     - PASS: engine partition 97 inputs and 38 outputs, distributor 108 and 187, no miss
     - one buffer a port
   * - sensor interface
     - PASS: setup 8.796 ns, hold 15.4 ps
     - ``signoff`` views
   * - sensor supply
     - PASS: 18 VDD_SENSOR shapes, none meeting VDD or VSS, IR 0.17%
     - apart from VDD
   * - SLVT share
     - 28.8% engine partition, 24.0% distributor, 5.9% top
     - at most 35%
   * - partition utilization
     - engine partition 54.7% to 57.1%, distributor 54.7% to 57.5%
     - 54% (1.5), 58%
   * - scan shift
     - PASS: 8 chains (6,205 flops), 4 chains (1,415 flops) and the top's 40
       chains (28,456 flops)
     - every chain
   * - clock trees, SS
     - engine partition 348.4 ps, skew 39.8 ps; distributor 231.3 ps, skew 47.3 ps; top 636.5 ps, skew 124.1 ps,
       levels within 18.5 ps, partition clock pins at most 30.9 ps of slew; all PASS
     - 400/300/700 ps; 60/60/150 ps
   * - idle power
     - PASS: 4.2% (idle 5.6 mW against full load 131.8 mW; estimate)
     - at most 15%
   * - drc markers on SRAM pins
     - PASS: 2,487 of 2,487 M4.W.3 markers on the M4 supply pins of SRAMs inside the partitions
     - every marker
   * - four-state run
     - PASS
     - no unknown
   * - hand-off views
     - PASS: every view of the three levels read back (``make handoff-check``)
     - read back

Release runs
------------

After the sign-off runs, ``signoff run --release`` ran once on each level in the same clone, on
the same databases, each with ``--out`` to a folder of its own, the partitions' while the top was
built and the top's beside its own checks::

    SIGNOFF PASS mlsd_distributor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_engine_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Each compared the lock beside the clone (``lock`` passed) and its figures with ``runs/signoff.csv``
(``record`` passed). A release run allows nothing open, so the top's drc 'tool:' row counts as its
one failure there; every other item of the top passed, levels and goals included.

The top's routed timing repair
------------------------------

The routed top met setup before its timing repair: +18.5 ps at SS on the extracted database (clk
group; apb_clk +129.9 ps), and hold +9.0 ps at FF. The repair's partition output step found one
net, ``u_engine_partition_1/scan_out[3]`` at 308.4 ps of slew at its loads, which the port's
BUFx4f drives over the longest scan wire of the top. It is kept, with the 288 ps bound, since the
views' stronger drive does not make a long top wire short. The repair then buffered six nets for
slew (332 to 335 ps at the reorder buffer's assembly registers, against 320) and one hold endpoint
under its 10 ps margin. The worst setup path in the top's sign-off is now the beat capture::

    Startpoint: u_engine_partition_1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_reorder.hold_data[0][273]$_DFFE_PP_
      0.5468    0.8571 v u_engine_partition_1/result_first[0] (mlsd_engine_partition)
      0.0988    1.2897 v _14076_/Y (OR4x1_ASAP7_75t_SL)
      0.0938    1.3835 v place994/Y (BUFx5_ASAP7_75t_L)
                1.5032   data arrival time
                0.0251   slack (MET)

Views against flat timing
-------------------------

The views' check arcs were compared with flat timing of the same paths on release 1.1's layouts,
with release 1.1's views (before) and with views written by ``flow/views.tcl`` of ``f16ec02``
(after), func mode. Input checks are the setup or hold value at the partition's clk pin, and
clock-to-output arcs are as the top derates them. The error is the view's figure less flat's, in
ps:

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 12 12 14

   * - partition
     - path
     - corner
     - error before
     - error after
     - flat
   * - engine
     - ``config_engine_run[1]`` setup
     - SS
     - -23.2
     - -3.4
     - -154.42
   * - engine
     - ``config_engine_run[1]`` hold
     - SS
     - -22.1
     - -1.4
     - 238.01
   * - engine
     - ``config_engine_run[1]`` setup
     - FF
     - -13.9
     - -3.3
     - -86.16
   * - engine
     - ``config_engine_run[1]`` hold
     - FF
     - -8.7
     - +2.1
     - 131.07
   * - engine
     - ``status_busy[0]`` clock to output, early
     - SS
     - +4.4
     - +4.4
     - 401.88
   * - engine
     - ``status_busy[0]`` clock to output, early
     - FF
     - +3.5
     - +3.5
     - 208.33
   * - distributor
     - ``sample_data[42]`` setup
     - SS
     - -14.4
     - +0.2
     - -51.93
   * - distributor
     - ``sample_data[42]`` hold
     - SS
     - -17.6
     - -2.5
     - 124.01
   * - distributor
     - ``sample_data[42]`` setup
     - FF
     - -8.1
     - -0.5
     - -33.79
   * - distributor
     - ``sample_data[42]`` hold
     - FF
     - -8.5
     - -0.6
     - 74.21
   * - distributor
     - ``status_windows_issued[7]`` clock to output, early
     - SS
     - +15.6
     - +15.6
     - 304.80
   * - distributor
     - ``status_windows_issued[7]`` clock to output, early
     - FF
     - +7.4
     - +7.4
     - 160.70

The check arcs now agree within 3.4 ps. The clock-to-output arcs do not change, because a view
holds each output's latest path only, and their early figure stays optimistic for hold by up to
15.6 ps, so the top's repair keeps the partitions' arcs 10% early. The top's input ports lost
their 25 ps of repair margin, since flat timing now counts their budgets from the top's own
reference register. On release 1.1's runs that reference moved no flat figure (func setup +5.7 ps,
hold +7.4 ps), because that top had been repaired with the margin.

Open in this release
--------------------

- The release build is not one ``make signoff`` invocation (The build, above).
- The top's drc 'tool:' row: 2,487 M4.W.3 markers, every one on the M4 supply pins of an SRAM
  inside a partition, which the top's run does not draw; each partition's own run passes drc, and
  ``scripts/physical/drc_sram_markers.py`` stands in and passes. It holds the top's verdict at
  OPEN and fails its release run.
- The top's repair reads the partitions' clock-to-output arcs 10% early, since a view holds only
  each output's latest path (Views against flat timing, above).
- The cause of the router's DRT-1231 in the timing repair was not found. Pin access found again
  ahead of the incremental global route got past it on this build.
- EP = 1's forward start is elaborated, not simulated (design review R17).
- Engine partition mutant survivor 98 (the warm-up sample register's load enable stuck at 1),
  held equivalent.
