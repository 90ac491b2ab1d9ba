# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![routed top](runs/mlsd_top_routed_1_2.png)

The design is **not signed off**. Release 1.2 is made: both partitions buffer every data and control
port at its pin, their views carry the partitions' own derates in their setup and hold arcs, flat
timing counts the port budgets from the top's own reference register, and the reorder buffer
registers its write grant (`runs/release_1_2.rst`). Both partitions read SIGNOFF PASS, in their
sign-off runs and in their release runs. The top's run is open on the drc 'tool:' row alone, and
its release run fails on that row alone. Every
own check passes. The release build is not one `make signoff` invocation: it started as one at
`9170c0c` and was carried forward in the same build folder through three fixes to `daa1823`
(`runs/release_1_2.rst`, The build). Release 1.1 stays recorded at `24d3e3c`
(`runs/release_1_1.rst`) and release 1.0 at `1b4bc36` (`runs/release_1_0.rst`, built at
`79ca747`). The picture above is release 1.2's routed top. The figures below name the build they
come from. Figures that rest on the SRAM abstracts (fakeram: estimated timing and power, no layout)
are estimates.

## Targets and results

"1.2" is release 1.2's build (`runs/release_1_2.rst`, last step at `daa1823`); "1.1" is release
1.1's build (`runs/release_1_1.rst`, last step at `293caf0`, recorded at `24d3e3c`).

| target | limit | release 1.2 | release 1.1 | source |
| --- | --- | --- | --- | --- |
| throughput | 8 symbols/cycle | 8.000 | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 195 (193 to 195 over the runs) | 195 | bench, `FIGURE latency_cycles` |
| symbol 0 and 1 error rate (R13) | within 1.5 times the mean of symbols 2 to 61 | not rerun (no change to the engines) | 0.87 and 1.03 times; overall 3.6e-5 | `model/symbol0_study.py`, 2.55 million windows |
| bench runs | all pass | all ten on RTL and gate level at every level | all ten on RTL and gate level at every level | `signoff run` bench and gatesim |
| directed mutants | every one caught | forward start 20 of 20, reorder write arbitration 10 of 10 | forward start 20 of 20 | `make start-mutants`, `make reorder-mutants` |
| engine partition, sign-off | SIGNOFF PASS | PASS: setup +21.0 ps SS, hold +3.9 ps TT (+5.0 ps FF), IR 0.32%, 26.5 mW (estimates) | OPEN on the die area goal only; setup +28.1 ps, hold +4.1 ps | `signoff run` |
| engine partition size | 48,000 cells planned | 51,998 synthesized, 53,976 placed | 51,998, 53,941 | `signoff run` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +10.2 ps SS, hold +11.4 ps FF, IR 0.21%, 16.7 mW (estimates) | PASS: setup +15.8 ps, hold +10.6 ps | `signoff run` |
| top, sign-off | SIGNOFF PASS | OPEN on the drc 'tool:' row only (2,487 markers); setup +25.1 ps SS, hold +10.0 ps FF, IR 1.09%, 140.5 mW (estimates), 0 router violations | OPEN on the die area goal, the drc 'tool:' row and the engine partition's OPEN; setup +13.7 ps, hold +11.7 ps | `signoff run` |
| release runs (`signoff run --release`) | SIGNOFF PASS | distributor PASS, engine partition PASS; top FAIL on drc alone (the 'tool:' row, which a release run counts as a failure) | distributor PASS; engine partition FAIL on goals; top FAIL on drc, levels and goals | `runs/release_1_2.rst` |
| die | 2:1, partitions at 54% | 419.84 x 209.92 um (88,133 um2, goal 88,140) | the same | `doc/floorplan.rst` |
| partition ports | one buffer at each data and control pin | PASS: 97 inputs and 38 outputs (engine partition), 108 and 187 (distributor); worst drive 3.58 ps/fF at SS | 30 of the engine partition's 38 outputs driven by INVx1 with internal loads, 14.10 ps/fF | `scripts/port_buffers/` |
| flat timing across the levels | setup and hold met | PASS without the input margin: func setup +16.9 ps SS, hold +8.0 ps FF; shift setup +132.9 ps, hold +8.0 ps | PASS: func setup +5.7 ps SS, hold +7.4 ps FF | `scripts/flat_timing/` |
| idle power | at most 15% of load | PASS: 4.2% (idle 5.6 mW, full load 131.8 mW; estimate) | PASS: 4.3% | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS: setup 8.796 ns, hold 15.4 ps; VDD_SENSOR apart, IR 0.17% | PASS: setup 8.805 ns, hold 19.3 ps; IR 0.17% | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| SLVT share | at most 35% | 28.8% engine partition, 24.0% distributor, 5.9% top | 28.8%, 24.4%, 3.9% | `scripts/check_slvt.sh` |
| partition utilization | start 54% (1.5 points), final at most 58% of the box | engine partition 54.7% to 57.1%, distributor 54.7% to 57.5% | 54.7% to 57.0% in both | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (28,456 flops at the top) | PASS: 8, 4 and 40 chains (28,448 flops at the top) | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps; levels within 50 ps | PASS: engine partition 348.4 ps, skew 39.8 ps; distributor 231.3 ps, skew 47.3 ps; top 636.5 ps, skew 124.1 ps, levels within 18.5 ps | PASS: 350.3 ps, skew 39.9 ps; 231.3 ps, skew 48.7 ps; 650.0 ps, skew 136.5 ps | `scripts/physical/clock_tree.py` |
| drc markers on the partitions' SRAM pins | every M4.W.3 marker on an SRAM supply pin | PASS: 2,487 of 2,487 | PASS: 2,487 of 2,487 | `scripts/physical/drc_sram_markers.py` |
| four-state run | no unknown control output | PASS | PASS | `scripts/xcheck/` |

## Open items

- Release 1.2 is not one `make signoff` invocation. The distributor's first sign-off run in the
  release build failed grid and ir: global_connect skips do-not-touch cells, so its 295 new port
  buffers were on no supply net. The finish stage was fixed at `58715bc`, the build's clone moved to
  it before the engine partition's finish stage, and the distributor's finish stage, views and
  sign-off were run again by hand in the same build folder. The top's routing stage then failed
  twice in its timing repair (DRT-1231) and was run again by `make` at `efd7693` and `daa1823`
  (`runs/release_1_2.rst`, The build).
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
| `make ci` | the CI test: model self-check, four-state check, lock, design, bench and mutants at every level, the directed mutants of the forward start and of the reorder buffer's write arbitration, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-LEVEL` | synthesis, floorplan, scan, power grid and global placement of one level |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, routing, fill and GDS of a level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks (scan shift, SLVT, utilization, partition port buffers and the views' port drive, clock tree, flat timing, sensor timing, power ratio, sensor supply, four-state simulation, bump feed points, the top's drc markers on SRAM pins, hand-off views); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-check` | the hand-off views under `build/handoff/` and their read-back check |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/integration.rst` (notes for chip
integration), `doc/design_review.rst` (review findings and the tests that cover them). Runs are
recorded in `runs/`.
