# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![routed top](runs/mlsd_top_routed_1_1.png)

The design is **not signed off**. Release 1.1 is made: it starts every window's forward recursion
from its predecessor's last 16 samples (design review R13), and the symbol 0 error rate at the
study's point falls from 5.3e-2 to 3.1e-5 (`model/symbol0_study.py`). Its build is a `make signoff`
in an empty build folder of a clean clone, run in steps up to commit `293caf0`
(`runs/release_1_1.rst`). The distributor is signed off. The engine partition's run is open on one
item, its die area against release 1.0's locked goal, and the top's on three: that goal for the die,
the drc 'tool:' row of release 1.0, and the engine partition's open verdict. Every own check passes.
Release 1.0 is made from the closing build at commit `79ca747` (`runs/release_1_0.rst`, recorded at
`1b4bc36`). The picture above is release 1.1's routed top. The figures below name the build they
come from. Figures that rest on the SRAM abstracts (fakeram: estimated timing and power, no layout)
are estimates.

## Targets and results

"1.1" is release 1.1's build (`runs/release_1_1.rst`, `make signoff` in an empty build folder, last
step at `293caf0`); "1.0" is release 1.0's closing build at `79ca747` (`runs/signoff.csv` as
recorded at `1b4bc36`, `runs/release_1_0.rst`).

| target | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 195 (193 to 195 over the runs) | 178 | bench, `FIGURE latency_cycles` |
| symbol 0 and 1 error rate (R13) | within 1.5 times the mean of symbols 2 to 61 | 0.87 and 1.03 times; overall 3.6e-5 | 779 and 273 times; overall 1.2e-3 | `model/symbol0_study.py`, 2.55 million windows |
| bench runs | all pass | all ten on RTL and gate level at every level | every run at every level | `signoff run` bench and gatesim |
| directed mutants of the forward start | every one caught | 20 of 20 (after the enable run's re-enable sweep) | none | `make start-mutants`, `runs/bench_mutants.rst` |
| engine partition, sign-off | SIGNOFF PASS | OPEN on the die area goal only (13,527 um2 against release 1.0's 12,500, pending); setup +28.1 ps SS, hold +4.1 ps TT (+5.2 ps FF), IR 0.32%, 26.5 mW (estimates) | PASS: setup +29.2 ps, hold +3.2 ps | `signoff run` |
| engine partition size | 48,000 cells planned | 51,998 synthesized, 53,941 placed | 47,474, 49,518 | `signoff run` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +15.8 ps SS, hold +10.6 ps FF, IR 0.21%, 16.7 mW (estimates) | PASS: setup +10.0 ps, hold +10.3 ps | `signoff run` |
| top, sign-off | SIGNOFF PASS | OPEN on the die area goal (pending), the drc 'tool:' row and the engine partition's OPEN; setup +13.7 ps SS, hold +11.7 ps FF, IR 1.09%, 140.6 mW (estimates) | OPEN on the drc 'tool:' row only; setup +6.7 ps, hold +12.1 ps, IR 1.03%, 133.9 mW | `signoff run` |
| release runs (`signoff run --release`) | SIGNOFF PASS | distributor PASS; engine partition FAIL on goals; top FAIL on drc, levels and goals (the open items) | distributor and engine partition PASS; top FAIL on drc | `runs/release_1_1.rst` |
| die | 2:1, partitions at 54% | 419.84 x 209.92 um (88,133 um2; release 1.0's goal 84,600 pending) | 411.2 x 205.6 um | `doc/floorplan.rst` |
| flat timing across the levels | setup and hold met | PASS: func setup +5.7 ps SS, hold +7.4 ps FF; shift setup +166.7 ps, hold +7.4 ps | PASS: setup +6.7 ps, hold +5.3 ps | `scripts/flat_timing/` |
| idle power | at most 15% of load | PASS: 4.3% (idle 5.6 mW, full load 131.7 mW; estimate) | 4.7% (estimate) | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS: setup 8.805 ns, hold 19.3 ps; VDD_SENSOR apart, IR 0.17% | PASS | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| SLVT share | at most 35% | 28.8% engine partition, 24.4% distributor, 3.9% top | 27.4%, 20.6%, 3.7% top | `scripts/check_slvt.sh` |
| partition utilization | start 54% (1.5 points), final at most 58% of the box | engine partition 54.7% to 57.0%, distributor 54.7% to 57.0% | 54.5% to 56.9%, 55.0% to 57.4% | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (28,448 flops at the top) | PASS: 8, 4 and 40 chains | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps; levels within 50 ps | engine partition 350.3 ps, skew 39.9 ps; distributor 231.3 ps, skew 48.7 ps; top 650.0 ps, skew 136.5 ps, levels within 33.7 ps; all PASS | PASS (49.9 ps distributor skew) | `scripts/physical/clock_tree.py` |
| drc markers on the partitions' SRAM pins | every M4.W.3 marker on an SRAM supply pin | PASS: 2,487 of 2,487 | PASS: 2,120 of 2,120 | `scripts/physical/drc_sram_markers.py` |
| four-state run | no unknown control output | PASS | PASS | `scripts/xcheck/` |

## Open items

- Release 1.1's verdicts that are not SIGNOFF PASS. The engine partition's box and the die grew
  with the forward start's storage (about 400 flops an engine), so the locked outline goals of
  release 1.0 (engine partition 12,500 um2, die 84,600 um2) stand in `signoff/pending`
  (`doc/floorplan.rst`, Partition sizes); the engine partition's run is OPEN on its goal, and the
  top's run on its own goal, on the drc 'tool:' row below and on the engine partition's OPEN
  verdict (levels). The release runs, which allow nothing open, fail on the same items.
- The release build ran in four steps of `make` in one build folder that started empty, with the
  clone moved forward from `8d23cd8` to `293caf0` between them; each step reran only the stages
  whose inputs had changed (`runs/release_1_1.rst`, The build).
- The engine partition's timing view gives some outputs much of the partition's own net as pin
  capacitance (`result_llr[7]`: 13.75 fF) and drives them at about 14 ps/fF at SS, so at the top
  their slew rests on the first wire. The top's timing repair buffers each such output just
  outside the pin (11 in the release build); a port buffer inside the partition would make that
  step unnecessary.
- The top's worst setup paths before the routed timing repair are in the reorder buffer's write
  arbitration (`u_reorder.hold_full` to `u_reorder.write_data`: +6.7 ps in release 1.0, -13.4 ps
  extracted on release 1.1's routed top before the repair, met after it by threshold swaps). The
  lowest full holding register is found by an 8-bit add and its grant selects 96 data bits and the
  write register's load in the same cycle, so one `hold_full` bit reaches about 105 loads through a
  buffer tree. Registering the grant would remove it; the RTL freeze opened for the forward start
  alone, so it was not changed.
- EP = 1's forward start is elaborated, not simulated, since the bench runs at EP = 2 (design
  review R17). The directed mutants do not reach its start-row counter.
- Mutant survivor of the release 1.1 engine partition's draw: the load enable of the warm-up
  recursion's sample register stuck at 1 (survivor 98). Outside a run the register's value reaches
  no loaded stage, so we hold it to be equivalent; no test can catch it.
- Flat timing passes with margins that only the top's repair sees
  (`flow/repair_constraints_mlsd_top.tcl`): input budgets count from the mean arrival of the
  registers that a run sees, and the partitions' views give clock-to-output arcs about 7 ps longer
  than the flat paths at FF (`runs/top_crossing.rst`).
- The partitions' timing views carry no OCV derate in their setup and hold checks, so a hold check
  at a partition's input is about 5% of the partition's paths more optimistic than flat timing,
  which holds it.
- The top's drc: M4.W.3 markers on the M4 supply pins of the SRAMs inside the partitions, which the
  top's run does not draw (2,487 in release 1.1's run). It stands in `signoff/pending` as a fault of
  the sign-off tool; `scripts/physical/drc_sram_markers.py` stands in and passes.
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
| `make ci` | the CI test: model self-check, four-state check, lock, design, bench and mutants at every level, the directed mutants of the forward start, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-LEVEL` | synthesis, floorplan, scan, power grid and global placement of one level |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, routing, fill and GDS of a level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks (scan shift, SLVT, utilization, clock tree, flat timing, sensor timing, power ratio, sensor supply, four-state simulation, bump feed points, the top's drc markers on SRAM pins, hand-off views); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-check` | the hand-off views under `build/handoff/` and their read-back check |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/integration.rst` (notes for chip
integration), `doc/design_review.rst` (review findings and the tests that cover them). Runs are
recorded in `runs/`.
