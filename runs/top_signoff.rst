Top routed to GDS, partitions signed off again, own checks on the final layouts
==============================================================================

Flow at the commits of this record; threads: engine partition 8, distributor 4, top 10.

Distributor
-----------

``distance_q`` (``rtl/mlsd_lms.sv``) is declared packed, so that synthesis keeps its registers'
names. The distributor was rebuilt from synthesis and judged with ``--record``:

::

  SIGNOFF PASS mlsd_distributor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.014479 hold_slack_ns=0.012106 power_mw=16.704 synth_cells=9385 wire_length_um=54170

Detailed routing ended with 0 violations. A later full run on the final RTL, with the new record
compared, read ``SIGNOFF PASS mlsd_distributor: 28 passed``.

A row-wise form of the two blocks that index ``distance_q``, for the four-state Icarus run
(Icarus 13 takes one variable index into a packed array, not two), was first put in the RTL under
``__ICARUS__``. signoff's design check failed it (``rtl/tool_switches``), so the RTL went back to
its signed-off form and ``scripts/xcheck`` now compiles a rewritten copy of that one file. All
three netlists resynthesized byte-identical after each of these changes.

Top
---

The previous top's detailed routing spent three hours on its last five violations at the
partitions' corners beside the sensor. This pass (see ``doc/floorplan.rst``, sensor):

- rows end 6 um beyond the sensor's halo at both sides, so that the timing repair's buffers no
  longer stand where the channel's nets climb to M6;
- the core grid's M5 and M6 straps are cut out of the crossing (x 193.6 to 217.5 um at the
  channel's height); the M6 straps had run across the sensor. ``check_power_grid`` passes;
- leaf clusters of the top's trees are bounded to 16 sinks and 30 um: leaves had stood up to
  140 um from their sinks, and a reset synchronizer was clocked 300 ps late (-173 ps at global
  route in the previous run);
- detailed routing stops after 24 iterations.

================================ =====================================================
stage                            figure
================================ =====================================================
clock tree (placement estimate)  setup and hold met, TNS 0 at both corners
global route                     0 overflow; setup and hold met after repair (TNS 0)
detailed route                   violations by iteration: 4629, 625, 498, 146, 99, 98,
                                 98, 32, 32, 24, 24, 16, 16, 15, 15, 15, 12 ... 10
finish (flow's extraction)       setup +4.6 ps (apb_clk), +13.6 ps (clk) at SS;
                                 hold +7.3 ps (clk), +17.7 ps (apb_clk) at FF
wire                             145,000 um, 134,650 vias
================================ =====================================================

The 10 violations that remain (6 metal spacing, 4 shorts, on M3 to M6) lie at the north-east
corner of the south-west engine partition (x 198.6 to 199.6 um, y 97.0 to 97.7 um) and one at
the corner of the north-west copy (x 198.9, y 108.7): where the channel's nets pass the sensor's
halo and the partitions' pins stand at their densest. ``flow/route_eco.tcl`` removed the wires of
the 12 nets in them and routed them again; its first iteration read 164 violations, and it was
stopped. The top was finished from the router's database, and the repair stage is not part of the
build.

Sensor crossing (design review R10), counted in the routed DEF by ``scripts/physical/crossing.py``:
16 nets pass over the sensor's middle on M6, 8.6% of its 187 M6 tracks. Counted in 10 um bands,
M6 wires cross the vertical channel's center line 28 times at y 90 to 100 um, 19 times at 100 to
110 and 36 times at 110 to 120: most nets pass the center in the channel's arms just below and
above the sensor, bending round its corners, and these bends are where the violations lie. Why
the router leaves M6 over the sensor nearly empty was not found.
The global router's own count over the crossing was not read.

Own checks on the final layouts
-------------------------------

========================= ===================================================================
check                     result
========================= ===================================================================
scan shift                PASS at every level: engine partition 8 chains, 5,388 flops;
                          distributor 4 chains, 1,407 flops; top 40 chains, 25,172 flops
SLVT share                PASS: 27.4% engine partition, 19.9% distributor, 4.6% top (limit 35%)
utilization               engine partition PASS, 59.2% of the core; distributor FAIL, 62.1%
                          against the 62% bound (59.7% when placed)
clock tree                PASS (reports only, no limit is stated): insertion at SS/TT/FF
                          engine partition 371/261/200 ps, skew within a root 32/28/25 ps;
                          distributor 271/191/146, 34/25/20; top clk 604/440/346 ps with
                          411/299/232 ps within a root, apb_clk 316/246/203 with 123/111/102
========================= ===================================================================

The clock-tree script first failed on the distributor with 51 drivers without parasitics: adder
outputs that drive nothing and have no wire. It now counts those apart, and at the top it reads
the nets of input ports by name; it still fails on the engine partition's SPEF with the clock
nets taken out.

Top sign-off run
----------------

``signoff run signoff/mlsd_top.toml -j 5`` on the routed top. A first run failed ``structure``
on eight unread APB inputs (address bits 1:0 and the reserved bits of ``LEVEL_OFFSET``, now under
``[[allow]]``), ``crossings`` on 189 crossings with no entry (now listed), and ``lvs`` on the
engine partition not drawn as in its own GDS: the flow's GDS merge had added the shapes of
same-named cells together, three copies of every standard cell and via cell; the top's finish now
redraws each such cell once (``flow/gds_single_cells.py``). The second run read:

::

  PASS  structure    7 of 7      PASS  crossings    7 of 7      PASS  slack        36 of 36
  PASS  equiv        6 of 6      PASS  rtl          6 of 6      PASS  gatesim      18 of 18
  PASS  ir           3 of 3      PASS  power        4 of 4      PASS  grid         9 of 9
  PASS  bench        13 of 13    PASS  coverage     3 of 3      PASS  macros       19 of 19
  FAIL  routing      4 of 11     (the router's 10 violations)
  FAIL  lvs          6 of 7      fail shorts: 3 shorts: net2241 to result_first[1],
                                 net1641 to net2804, net2159 to net2555
  FAIL  clocks       14 of 16    fail slew/func/TT: 93.796 ps (at most 60),
                                 u_status_sender.status_data[16]$_DFFE_PP_/CLK; 83 of 2213 pins over

The run ended::

  SIGNOFF FAIL mlsd_top (not signed off): 25 passed; failed: routing, drc, lvs, clocks, record; not applicable: frozen, antenna, rebuilt, faults
  setup_slack_ns=0.004591 hold_slack_ns=0.007276 power_mw=133.76 synth_cells=9295 wire_length_um=1.45e+05

- drc: ``rule/M4.W.3``, 2,044 markers ("M4 vertical width may not be an even integer multiple of
  its minimum width") spread over both partitions' areas and the top. The partitions' own GDS pass
  the same deck; the merge of same-named cells into the top's GDS is suspected, not shown.
- record: the top has no row in ``runs/signoff.csv``; this run was made without ``--record``.
- levels: PASS (both partitions' runs say PASS on the same GDS and RTL). ir: 1.15% at the reorder
  SRAMs (limit 1.5%), 0.21% at the sensor. Mutants, gatesim, rtl, equiv: PASS.

Each miss is in ``signoff/pending`` with its figure and reason, so that a rerun reads OPEN.

Own checks on the top
---------------------

- Sensor interface timing against its views, every corner and mode: PASS, worst setup 8.94 ns
  (``u_sensor/code[4]``, func SS), worst hold 89.4 ps (``u_sensor/code[0]``, func FF).
- Flat timing across the hierarchy (the three sign-off runs' netlists and SPEFs): FAIL. Setup
  -14.7 ps at SS from ``u_engine_partition_1/status_busy[1]`` to the top's
  ``u_status_sender.status_data[99]`` (the partition's clock pin is reached late, 607 ps, while
  the status flops hang on the top's register tree); hold -4.0 ps at FF inside
  ``u_engine_partition_0`` (``llr`` to ``edge_engine``), a path the partition alone passes with
  +8.8 ps. Neither appears in signoff's slack, which times the partitions by their views.
  The check first stopped on 109 drivers without parasitics, all of which drive nothing (unread
  ports, unused SRAM read bits, adder outputs); it now counts them apart.
- Idle-to-full-load power ratio (every level's sign-off netlist and TT SPEF, the workload run's
  activity): PASS, 5.21 mW idle against 117.5 mW under load, 4.4% (limit 15%).
- VDD_SENSOR apart from VDD and VSS, and its IR drop: PASS, 18 shapes, none meeting VDD or VSS,
  0.212% (1.49 mV). The check first failed because it took the highest voltage of signoff's file
  for the feed points; the file lists the sensor's pin alone, and the drop is now counted from the
  typical supply.
