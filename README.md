# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![final top with its spare cells](runs/mlsd_top_spares.png)

The picture is release 1.3's final top: the four engine partitions, the distributor (west) and the
reorder buffer's SRAMs (east) in blue, the top's cells by threshold voltage, its spare clusters in
magenta and the metal revision's tie cells in cyan.

The design is **not signed off**. Release 1.3 is made (`runs/release_1_3.rst`): every level carries
spare cells for metal-only fixes, the top has a read-only metal revision field (`REVISION.METAL`,
0 in this release) whose bits come from tie cells, and the metal-only procedure was tried on a copy
of the final top as metal revision 1 (`runs/metal_revision_1.rst`). The release build is one
`make -j3 signoff` invocation in an empty folder of a clean clone of `430df3b`, the third attempt.
The first (`6bc497d`) was stopped on a fault of the partitions' bench settings, and the second
(`6d10381`) ran to its end with the top's clk skew at 159.1 ps against 150 and a fault in the spare
check's bad input. Both partitions read SIGNOFF PASS in their sign-off runs and in their release
runs. The top's run is open on the drc 'tool:' row alone. The top's release run fails drc alone, since a release run takes no pending row, and every own check passes. Release 1.2 stays recorded at `9b7eb6f` (`runs/release_1_2.rst`),
release 1.1 at `24d3e3c` and release 1.0 at `1b4bc36`. The figures below name the build they come
from. Figures that rest on the SRAM abstracts (fakeram: estimated timing and power, no layout) are
estimates.

Release 1.4, which takes power out of release 1.3 (`runs/power_breakdown.rst`, `runs/release_1_4.rst`),
is not made yet. Its changes are in: the engines' root gates and the top's datapath gate close when
no window is in flight, six register gates in each engine clock the registers that hold a window's
data, and the engine partition's tree has larger clusters. Its second build attempt (`ac15dd9`)
gave an engine partition of 20.8 mW against 26.6 mW, with setup +18.5 ps and hold +4.2 ps, and
failed that partition's equivalence check on eight spare flops clocked by register gates, which
`05f08ba` fixes. The table below is still release 1.3's.

## Targets and results

"1.3" is release 1.3's build (`runs/release_1_3.rst`, built at `430df3b`); "1.2" is release 1.2's
build (`runs/release_1_2.rst`, last step at `daa1823`).

| target | limit | release 1.3 | release 1.2 | source |
| --- | --- | --- | --- | --- |
| throughput | 8 symbols/cycle | 8.000 | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 195 | 195 | bench, `FIGURE latency_cycles` |
| bench runs | all pass | all ten on RTL and gate level at every level, `REVISION` read as 0 | all ten | `signoff run` bench and gatesim |
| directed mutants | every one caught | forward start 20 of 20, reorder write arbitration 10 of 10 (CI) | the same | `make start-mutants`, `make reorder-mutants` |
| engine partition, sign-off | SIGNOFF PASS | PASS: setup +11.9 ps SS, hold +3.6 ps FF, IR 0.32%, 26.6 mW (estimates) | PASS: +21.0 ps, +5.0 ps FF, 26.5 mW | `signoff run` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +7.2 ps SS, hold +11.0 ps FF, IR 0.20%, 16.8 mW (estimates) | PASS: +10.2 ps, +11.4 ps, 16.7 mW | `signoff run` |
| top, sign-off | SIGNOFF PASS | OPEN on the drc 'tool:' row only (2,487 markers); setup +23.0 ps SS, hold +11.4 ps FF, IR 1.10%, 141.0 mW (estimates) | OPEN on the same row; +25.1 ps, +10.0 ps, 140.5 mW | `signoff run` |
| release runs (`signoff run --release`) | SIGNOFF PASS | distributor PASS, engine partition PASS; top FAIL on drc alone (the 'tool:' row's markers) | distributor PASS, engine partition PASS; top FAIL on drc alone | `runs/release_1_3.rst` |
| spare cells | 1 to 2% of instances, a cluster within reach of every register | PASS: 39, 8 and 15 clusters (1.18%, 1.20% and 1.43% of the instances), farthest register 15.5, 20.9 and 14.2 um (reach 20, 28 and 24 um) | none | `scripts/spares/list.tcl` |
| metal-only change (revision 1) | `[frozen]` and every other item | OPEN on the drc 'tool:' row alone: frozen PASS (0 base-layer changes, 1 net rerouted), gatesim reads revision 1 | not tried | `runs/metal_revision_1.rst` |
| die | 2:1, partitions at 54% | 419.84 x 209.92 um (88,133 um2, goal 88,140) | the same | `doc/floorplan.rst` |
| flat timing across the levels | setup and hold met | PASS: func setup +12.4 ps SS, hold +9.0 ps FF | PASS: +16.9 ps, +8.0 ps | `scripts/flat_timing/` |
| idle power | at most 15% of load | PASS: 4.3% (idle 5.66 mW, full load 132.6 mW; estimate) | PASS: 4.2% | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS: setup 8.799 ns, hold 19.0 ps; VDD_SENSOR apart, IR 0.17% | PASS: setup 8.796 ns, hold 15.4 ps | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| SLVT share | at most 35% | 28.8% engine partition, 24.1% distributor, 5.5% top | 28.8%, 24.0%, 5.9% | `scripts/check_slvt.sh` |
| partition utilization, spares counted | start 54% (1.5 points), final at most 58% of the box | engine partition 55.4% to 57.8%, distributor 55.1% to 57.8% | 54.7% to 57.1%, 54.7% to 57.5% (no spares) | `scripts/physical/utilization.sh` |
| partition ports | one buffer at each data and control pin | PASS: 97 inputs and 38 outputs (engine partition), 108 and 187 (distributor) | PASS | `scripts/port_buffers/` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (28,814 flops at the top, spare flops included) | PASS: 28,456 flops at the top | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps | engine partition 345.8 ps, skew 33.3 ps; distributor 232.7 ps, skew 50.0 ps; top 657.2 ps, clk skew 132.9 ps, levels within 25.9 ps, all PASS | PASS | `scripts/physical/clock_tree.py` |
| drc markers on the partitions' SRAM pins | every M4.W.3 marker on an SRAM supply pin | PASS: 2,487 of 2,487 | PASS: 2,487 of 2,487 | `scripts/physical/drc_sram_markers.py` |
| four-state run | no unknown control output, `REVISION` known | PASS | PASS | `scripts/xcheck/` |
| own checks' bad inputs | each check fails on its case | PASS | PASS | `make own-checks-test` |

## Open items

- The top's tree stage moves a far register to the register root by a wire estimate (0.83 ps/um)
  that the long-wire repair's fast buffers beat, and then gives any register that comes out more
  than 15 ps ahead of the fifth percentile a buffer beside its clock pin. In the release build this
  took the datapath gate's enable flop from 580.9 to 611.1 ps at SS, and the top's clk skew from
  159.1 to 132.9 ps (limit 150). The top's setup fell from +29.6 to +23.0 ps on the same status
  path, and its hold rose from +8.7 to +11.4 ps.
- Metal revision 1's sign-off run is open on the top's drc 'tool:' row alone. Its first run, on
  the second release 1.3 build, failed record for want of a row; the run on the third build wrote
  the rows with `--record`. `[frozen]` reports cells_removed 1 with every base layer unchanged:
  the low tie cell of bit 0 stays placed with its one pin open, and the check counts only cells
  with a connected signal pin (`runs/metal_revision_1.rst`).
- The first release 1.3 attempt (`6bc497d`) was stopped: the partitions' own design files gave the
  registers run no `+metal_revision`, so the distributor's bench, gatesim, coverage and mutants
  failed. The second (`6d10381`) missed the top's clk skew and failed own-checks-test on the spare
  check's bad input. The third began from an empty folder at `430df3b`.
- Setup slack at the partitions' output ports fell with the spares: the engine partition from
  +21.0 to +11.9 ps (`result_llr[17]`), the distributor from +10.2 to +7.2 ps (`status_target[11]`).
  The start utilization of the engine partition is 55.4%, 0.1 point inside its band, and the
  distributor ends at 57.8% against 58%.
- The top's timing repair runs pin access again before its incremental global route (release 1.2,
  DRT-1231). A trial of the metal-only stage showed that this drops every wire of the level, which
  is why the repair reroutes the whole top. The metal-only stage leaves it out and holds the
  untouched wires as obstructions instead.
- The top's drc: M4.W.3 markers on the M4 supply pins of the SRAMs inside the partitions, which the
  top's run does not draw. It stands in `signoff/pending` as a fault of the sign-off tool;
  `scripts/physical/drc_sram_markers.py` stands in and passes.
- One margin stays in the top's repair (`flow/repair_constraints_mlsd_top.tcl`): the partitions'
  clock-to-output arcs are read 10% early instead of 5%. A view holds only each output's latest
  path, and at FF the distributor's `status_windows_issued[7]` comes 196.8 ps after its clock pin
  in the view and 186.9 ps on its earliest path in the partition's own timing (both without
  derates). In release 1.1 the status paths met hold by 8.5 ps in the top's sign-off and by 0.1 ps
  flat.
- The views' derates are a shift of each port's check tables by what the derates change in its
  worst check, one figure for every slew of the table. Their clock-to-output arcs carry no derate,
  and the top derates them by 5% like any cell, which undercounts an output fed straight from an
  SRAM (10%).
- The partitions' input port buffers stand up to 9.4 um from their pins, since about a hundred
  pins share a short stretch of edge, and the wire to them makes the largest input pin load
  2.88 fF (engine partition, FF).
- Three of the ten directed mutants of the reorder buffer's write arbitration are caught only by
  the RTL's assertions: a grant reset to engine 0 and a holding set that forgets a waiting beat are
  equivalent at the ports, and a grant to the highest full register changes only the write order
  of two beats of one cycle, which the specification leaves free.
- EP = 1's forward start is elaborated, not simulated, since the bench runs at EP = 2 (design
  review R17). The directed mutants do not reach its start-row counter.
- Mutant survivor of the release 1.1 engine partition's draw: the load enable of the warm-up
  recursion's sample register stuck at 1 (survivor 98). Outside a run the register's value reaches
  no loaded stage, so we hold it to be equivalent; no test can catch it.
- The top's timing repair on the routed database reroutes the whole top in detailed routing's first
  iteration (about 20 minutes at 10 threads). Its partition output step still found one net in
  release 1.2's build, `u_engine_partition_1/scan_out[3]` at 308.4 ps of slew at its loads, which
  the port's BUFx4f drives over the longest scan wire of the top, so the step stays. In the same
  build its detailed routing stopped twice on a flop pin without access points (DRT-1231) far
  from every changed cell, until pin access was found again ahead of the incremental global route;
  the cause inside the router was not found.
- The top's own scan chains turn at the die center: 2 crossings each of the three clk chains, out
  from and back to their pins at the west side channel (16 crossings in all in release 1.0).
- The level balance of the top's tree counts the top's registers 33 ps earlier than its placement
  estimate, an offset measured on one build (`runs/top_clock_tree.rst`).
- The four-state Icarus run reads rewritten copies of `rtl/mlsd_lms.sv` and `rtl/mlsd_engine.sv`
  (one-row accesses), since Icarus 13 cannot compile two variable indices into a packed array.
- Mutant survivors of release 1.0: the resets of `backward_valid` and `warmup_done` and one
  equivalent reset value (`runs/bench_mutants.rst`).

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
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks (scan shift, SLVT, utilization, partition port buffers and the views' port drive, clock tree, flat timing, sensor timing, power ratio, sensor supply, four-state simulation, bump feed points, the top's drc markers on SRAM pins, spare cells, hand-off views); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-check` | the hand-off views under `build/handoff/` and their read-back check, with each level's list of spare cells |
| `make spares-LEVEL`, `make spares-image-LEVEL` | the spare cell check and list of a level, and its final layout with the spares marked, in `runs/` |
| `make signoff-metal-eco`, `make metal-eco-test` | metal revision 1 of the top, a metal-only change on a copy of the final top, and its sign-off; the same change with one cell resized, which `[frozen]` must refuse |
| `make power-breakdown` | full-load power of every level by group, threshold voltage, engine unit and clock gate, from the power ratio's workload run (`runs/power_breakdown.rst`) |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/integration.rst` (notes for chip
integration), `doc/design_review.rst` (review findings and the tests that cover them). Runs are
recorded in `runs/`.
