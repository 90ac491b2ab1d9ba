# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![final top with its spare cells](runs/mlsd_top_spares.png)

The picture is release 1.5's final top: the four engine partitions, the distributor (west) and the
reorder buffer's SRAMs (east) in blue, the top's cells by threshold voltage, its spare clusters in
magenta and the metal revision's tie cells in cyan.

The design is **not signed off**. Release 1.5 (`runs/release_1_5.rst`) mends four faults that
simulation of the top found in the RTL (EP = 1, the first window after a core reset, the LMS
locking on a wrong target, `STATUS[15:8]`) and two in the layout flow (the sensor's M1 to M4
obstruction, the finish stage's extraction without via resistances), and carries release 1.4's
power changes, which had no release build of their own (`runs/release_1_4.rst`). Every level was
built again from an empty build folder at `e353f6e`, and every layout figure repeated release 1.5's
first build. The engine partition and the distributor read SIGNOFF PASS. The top reads SIGNOFF OPEN
on the drc 'tool:' row alone, and every own check passes. Release 1.3 stays recorded at `430df3b`
(`runs/release_1_3.rst`), release 1.2 at `9b7eb6f`, release 1.1 at `24d3e3c` and release 1.0 at
`1b4bc36`. The figures below name the build they come from. Figures that rest on the SRAM abstracts
(fakeram: estimated timing and power, no layout) are estimates.

## Targets and results

"1.5" is release 1.5's build from an empty folder at `e353f6e`, with every sign-off run and own
check there (`runs/release_1_5.rst`, Rebuild and the distributor's box); "1.3" is release 1.3's
build (`runs/release_1_3.rst`, built at `430df3b`).

| target | limit | release 1.5 | release 1.3 | source |
| --- | --- | --- | --- | --- |
| throughput | 8 symbols/cycle | 8.000 | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 195 (EP = 1: 195 in `make bench-ep1`) | 195 | bench, `FIGURE latency_cycles` |
| bench runs | all pass | all on RTL and gate level at every level (ten runs in each partition's configuration, twelve in the top's); `make bench-ep1` four of four | all ten on RTL and gate level at every level | `signoff run` bench and gatesim |
| engine partition, sign-off | SIGNOFF PASS | PASS: setup +15.1 ps SS, hold +2.0 ps FF, IR 0.28%, 20.8 mW (estimates) | PASS: setup +11.9 ps SS, hold +3.6 ps FF, IR 0.32%, 26.6 mW (estimates) | `signoff run` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +16.9 ps SS, hold +10.6 ps FF, IR 0.19%, 17.2 mW (estimates); die 5,477 um2 (goal at most 5,480) | PASS: setup +7.2 ps SS, hold +11.0 ps FF, IR 0.20%, 16.8 mW (estimates) | `signoff run` |
| top, sign-off | SIGNOFF PASS | OPEN on the drc 'tool:' row alone (2,487 markers): setup +51.9 ps SS, hold +11.3 ps FF, IR 0.86%, 116.9 mW (estimates) | OPEN on the drc 'tool:' row only (2,487 markers); setup +23.0 ps SS, hold +11.4 ps FF, IR 1.10%, 141.0 mW (estimates) | `signoff run` |
| release runs (`signoff run --release`) | SIGNOFF PASS | engine partition PASS, distributor PASS; top FAIL on drc alone (the 'tool:' row's markers) | distributor PASS, engine partition PASS; top FAIL on drc alone (the 'tool:' row's markers) | `runs/release_1_5.rst`, `runs/release_1_3.rst` |
| mutants | 85% of 30, 70% of 20 in control | engine partition 100% and 95% (survivor 98; 25 proved equivalent by the check), distributor 100% and 100%, top 100% and 90% (survivors 94 and 111); every survivor equivalent by reasoning | PASS | `signoff run` mutants |
| directed mutants | every one caught | forward start 20 of 20, reorder write arbitration 10 of 10 (CI) | forward start 20 of 20, reorder write arbitration 10 of 10 (CI) | `make start-mutants`, `make reorder-mutants` |
| die | 2:1, partitions at 54% | 419.84 x 209.92 um (88,133 um2, goal 88,140); distributor box 44.00 x 124.47 um | 419.84 x 209.92 um | `doc/floorplan.rst` |
| SLVT share | at most 35% | 28.2% engine partition, 20.4% distributor, 3.8% top | 28.8%, 24.1%, 5.5% top | `scripts/check_slvt.sh` |
| partition utilization, spares counted | start 54% (1.5 points), final at most 58% of the box | engine partition 55.3% to 57.4%, distributor 54.4% to 57.2% | engine partition 55.4% to 57.8%, distributor 55.1% to 57.8% | `scripts/physical/utilization.sh` |
| partition ports | one buffer at each data and control pin | PASS at both partitions | PASS | `scripts/port_buffers/` |
| scan shift | every chain delivers | PASS: 8 chains (6,281 flops), 4 chains (1,677 flops) and the top's 40 chains (29,051 flops) | PASS: 8, 4 and 40 chains (28,814 flops at the top) | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps | engine partition 374.0 ps, skew 50.7 ps; distributor 238.5 ps, skew 46.5 ps; top 680.5 ps, clk skew 131.7 ps | engine partition 345.8 ps, skew 33.3 ps; distributor 232.7 ps, skew 50.0 ps; top 657.2 ps, clk skew 132.9 ps | `scripts/physical/clock_tree.py` |
| floorplan checks | the plan at every level | PASS at every level, the sensor's obstructions covering its halo on M1 to M4; the top's check fails on obstructions 0.14 um short of the halo (`make check-floorplan-top-test`) | engine partition only | `scripts/check_floorplan.tcl` |
| flat timing across the levels | setup and hold met | PASS: func setup +16.9 ps SS, hold +4.0 ps FF (inside engine copy 1) | PASS: func setup +12.4 ps SS, hold +9.0 ps FF | `scripts/flat_timing/` |
| idle power | at most 15% of load | PASS: 6.2% (idle 6.72 mW, full load 107.7 mW; estimate) | PASS: 4.3% (idle 5.66 mW, full load 132.6 mW; estimate) | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS: setup 8.808 ns, hold 11.3 ps; VDD_SENSOR apart, IR 0.17% | PASS: setup 8.799 ns, hold 19.0 ps; VDD_SENSOR apart, IR 0.17% | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| spare cells | 1 to 2% of instances, a cluster within reach of every register | PASS: 39, 10 and 14 clusters (663, 170 and 238 cells) | PASS: 39, 8 and 15 clusters | `scripts/spares/list.tcl` |
| hand-off views | every view of the three levels read back | PASS | PASS | `make handoff-check` |
| metal-only change (revision 1) | `[frozen]` and every other item | not tried on release 1.5 | OPEN on the drc 'tool:' row alone | `runs/metal_revision_1.rst` |
| drc markers on the partitions' SRAM pins | every M4.W.3 marker on an SRAM supply pin | PASS: 2,487 of 2,487 | PASS: 2,487 of 2,487 | `scripts/physical/drc_sram_markers.py` |
| four-state run | no unknown control output, `REVISION` known | PASS (72 LLR beats) | PASS | `scripts/xcheck/` |
| own checks' bad inputs | each check fails on its case | PASS (`make own-checks-test`, `check-floorplan-top-test` and the tests of the top's own checks) | PASS | `make own-checks-test` |

## Open items

- The top reads SIGNOFF OPEN on its drc alone, which stands on the 'tool:' row in
  `signoff/pending`: 2,487 M4.W.3 markers on the M4 supply pins of the SRAMs inside the hardened
  partitions, which the top's run does not draw, while each partition's own run passes drc;
  `scripts/physical/drc_sram_markers.py` stands in and passes.
- Mutant survivors with no test that catches them, each equivalent by the reasoning in
  `runs/release_1_5.rst` (Mutants): in the engine partition's draw, survivor 98 (the load enable
  of the warm-up recursion's sample register), while mutant 25 (a constant in the order test of
  the stored forward metrics' decoding) is proved equivalent by the check in some runs and left
  undecided in others under load; in the top's draw, survivors 94 and 111 (the resets
  of `backward_valid` and `warmup_done`, which differ only under core resets shorter than the
  interface's 16 cycles). The distributor's draw has none.
- The LMS finds the target from its reset values on lines whose offsets differ by at most 10 LSB. At
  alpha 1, offsets that shift alternate levels half a spacing apart, such as (-12, 9, 11, 10), and
  lines with an outer pair far past a rail need a start from an estimate (design review R32 and R33).
  No bench run covers such a start.
- The checks of the release 1.5 mends have these limits: `reset_target` assumes that resets
  released at one apb_clk phase open the port in the same cycle, the false busy of
  `STATUS[15:8]` showed at only one of the ten clock phases that `enable` sweeps, the windows of
  the new runs bypass the bench's framer model (neighbour, latency and `STATUS.IDLE` checks), and
  `lms_lock` accepts offsets within 3 LSB. The EP = 1 bench covers the LMS only at its reset
  target, and no EP = 1 run covers partial windows, disabled engines, the alarm or resets. In
  `lms_fixed`, a stuck bit of the best distance shows only in the final `ALPHA_EST` read, and a
  wrong load of another preset's offsets shows only through a large drift; the large-error test
  for previous symbols 1 and 2 has no stimulus of its own.
- The top's clock tree is trimmed twice for early registers: the tree stage buffers a register
  more than 15 ps ahead of the fifth percentile by its placement estimate, and the timing repair
  on the routed database one more than 135 ps behind the latest and 15 ps ahead of the fifth
  percentile by extraction. In release 1.5's build the second step alone acted, on the datapath
  gate's enable flop, and took the clk skew from 154.9 to 131.7 ps at SS (limit 150). Both steps
  read the arrivals of their own stage, which differ from the final extraction by about 10 ps.
- Metal revision 1 (`eco/revision_1`, `make signoff-metal-eco`, `make metal-eco-test`) was made
  and run on release 1.3's final top at `430df3b`, is outside the build and CI, and was not tried
  on release 1.5. Its sign-off run is open on the top's drc 'tool:' row alone. `[frozen]` reports
  cells_removed 1 with every base layer unchanged: the low tie cell of bit 0 stays placed with its
  one pin open, and the check counts only cells with a connected signal pin
  (`runs/metal_revision_1.rst`).
- The top's timing repair finds pin access again before its incremental global route, since
  without it detailed routing stopped on a flop pin without access points (DRT-1231) far from
  every changed cell; the cause inside the router was not found. This drops every wire of the
  level, so the repair reroutes the whole top (45 to 60 minutes at 10 threads on a loaded machine
  in release 1.5's build). The metal-only stage leaves it out and holds the untouched wires as
  obstructions instead.
- One margin stays in the top's repair (`flow/repair_constraints_mlsd_top.tcl`): the partitions'
  clock-to-output arcs are read 10% early instead of 5%. A view holds only each output's latest
  path, and at FF the distributor's `status_windows_issued[7]` comes 196.8 ps after its clock pin
  in the view and 186.9 ps on its earliest path in the partition's own timing (both without
  derates).
- The views' derates are a shift of each port's check tables by what the derates change in its
  worst check, one figure for every slew of the table. Their clock-to-output arcs carry no derate,
  and the top derates them by 5% like any cell, which undercounts an output fed straight from an
  SRAM (10%).
- The partitions' input port buffers stand up to 9.4 um from their pins, since about a hundred
  pins share a short stretch of edge, and the wire to them makes the largest input pin load
  2.88 fF (engine partition, FF, release 1.2's build).
- Three of the ten directed mutants of the reorder buffer's write arbitration are caught only by
  the RTL's assertions: a grant reset to engine 0 and a holding set that forgets a waiting beat are
  equivalent at the ports, and a grant to the highest full register changes only the write order
  of two beats of one cycle, which the specification leaves free.
- The directed mutants of the forward start do not reach EP = 1's start-row counter.
- The top's own scan chains turn at the die center: 2 crossings each of the three clk chains, out
  from and back to their pins at the west side channel.
- The level balance of the top's tree counts the top's registers 33 ps earlier than its placement
  estimate, an offset measured on one build (`runs/top_clock_tree.rst`).
- The four-state Icarus run reads rewritten copies of `rtl/mlsd_lms.sv` and `rtl/mlsd_engine.sv`
  (one-row accesses), since Icarus 13 cannot compile two variable indices into a packed array.
- Comments in `flow/cts.tcl`, `flow/cts_mlsd_distributor.tcl`, `flow/repair_constraints_mlsd_top.tcl`
  and `flow/timing_eco.tcl` still give the builds of earlier releases as the reason for a step.
  They were not rewritten, since each file is an input of a layout stage and a change would redo
  that stage at every level that reads it.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the CI test: model self-check, four-state check, the testbench at `ENGINES_PER_PARTITION` = 1, lock, design, bench and mutants at every level, the directed mutants of the forward start and of the reorder buffer's write arbitration, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench-ep1` | the top at `ENGINES_PER_PARTITION` = 1 in its own testbench (`tb/mlsd_tb_ep1.sv`): single windows, a full-rate burst, and `LEVEL_OFFSET` changes under load, each run bit-exact against the reference model |
| `make place-LEVEL` | synthesis, floorplan, scan, power grid and global placement of one level |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, routing, fill and GDS of a level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks (floorplan, scan shift, SLVT, utilization, partition port buffers and the views' port drive, clock tree, flat timing, sensor timing, power ratio, sensor supply, four-state simulation, bump feed points, the top's drc markers on SRAM pins, spare cells, hand-off views); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-check` | the hand-off views under `build/handoff/` and their read-back check, with each level's list of spare cells |
| `make spares-LEVEL`, `make spares-image-LEVEL` | the spare cell check and list of a level, and its final layout with the spares marked, in `runs/` |
| `make signoff-metal-eco`, `make metal-eco-test` | metal revision 1 of the top, a metal-only change on a copy of the final top, and its sign-off; the same change with one cell resized, which `[frozen]` must refuse |
| `make power-breakdown` | full-load power of every level by group, threshold voltage, engine unit and clock gate, from the power ratio's workload run (`runs/power_breakdown.rst`) |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/integration.rst` (notes for chip
integration), `doc/design_review.rst` (review findings and the tests that cover them). Runs are
recorded in `runs/`.
