# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![routed top](runs/mlsd_top_routed_1_1.png)

The design is **not signed off**, and release 1.1 is not made yet. Release 1.0 is made from the
closing build at commit `79ca747` (`runs/release_1_0.rst`, recorded at `1b4bc36`). The picture
above is release 1.1's top as rebuilt with the floorplan fix below. Release 1.1 starts every window's forward recursion from its
predecessor's last 16 samples (design review R13): its specification, reference model, RTL, bench
and directed mutants are done, and the symbol 0 error rate at the study's point falls from 5.3e-2 to
3.1e-5 (`model/symbol0_study.py`). Its clean build (`make signoff` in an empty build folder at
commit `b7e462c`) built and signed off both partitions, but the top's detailed routing did not
converge beside the sensor. With the sensor's obstruction rounded inward across the vertical
channel (commit `408658d`) the top, rebuilt on that build's partitions outside `make`, routes with
0 violations, and its timing run misses setup by 14.9 ps in the reorder buffer
(`runs/release_1_1.rst`). The figures below name the build they come from. Figures that rest on
the SRAM abstracts (fakeram: estimated timing and power, no layout) are estimates.

## Targets and results

"1.1" is the release 1.1 clean build at `b7e462c` (`runs/release_1_1.rst`); "1.0" is release 1.0's
closing build at `79ca747` (`runs/signoff.csv` of that build, `runs/release_1_0.rst`).

| target | limit | release 1.1 build | release 1.0 | source |
|---|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 195 (193 to 195 over the runs) | 178 | bench, `FIGURE latency_cycles` |
| symbol 0 and 1 error rate (R13) | within 1.5 times the mean of symbols 2 to 61 | 0.87 and 1.03 times; overall 3.6e-5 | 779 and 273 times; overall 1.2e-3 | `model/symbol0_study.py`, 2.55 million windows |
| bench runs | all pass | all ten on RTL and gate level at both partitions' levels | every run at every level | `signoff run` bench and gatesim |
| directed mutants of the forward start | every one caught | 20 of 20 (after the enable run's re-enable sweep) | none | `make start-mutants`, `runs/bench_mutants.rst` |
| engine partition, sign-off | SIGNOFF PASS | OPEN on the die area goal only (13,527 um2 against release 1.0's 12,500, pending); setup +28.1 ps SS, hold +4.1 ps FF, IR 0.32%, 26.5 mW (estimates) | PASS: setup +29.2 ps, hold +3.2 ps | `signoff run` |
| engine partition size | 48,000 cells planned | 51,998 synthesized, 53,941 placed | 47,474, 49,518 | `signoff run` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +7.8 ps SS, hold +11.7 ps FF, IR 0.23%, 16.7 mW (estimates) | PASS: setup +10.0 ps, hold +10.3 ps | `signoff run` |
| top, sign-off | SIGNOFF PASS | clean build: detailed routing stopped at 8 violations after 22 iterations; rebuilt top (timing groups only): setup -14.9 ps SS (12 endpoints), hold +10.3 ps FF, 6 pins over the slew limit | OPEN on the drc 'tool:' row only; setup +6.7 ps, hold +12.1 ps, IR 1.03%, 133.9 mW | `signoff run`, `runs/release_1_1.rst` |
| die | 2:1, partitions at 54% | 419.84 x 209.92 um (88,133 um2; release 1.0's goal 84,600 pending) | 411.2 x 205.6 um | `doc/floorplan.rst` |
| flat timing across the levels | setup and hold met | not run | PASS: setup +6.7 ps, hold +5.3 ps | `scripts/flat_timing/` |
| idle power | at most 15% of load | not run | 4.7% (estimate) | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | not run | PASS | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| SLVT share | at most 35% | 28.8% engine partition, 24.5% distributor, 3.8% rebuilt top | 27.4%, 20.6%, 3.7% top | `scripts/check_slvt.sh` |
| partition utilization | start 54% (1.5 points), final at most 58% of the box | engine partition 54.7% to 57.0%, distributor 54.7% to 57.0% | 54.5% to 56.9%, 55.0% to 57.4% | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (40 on the rebuilt top) | PASS: 8, 4 and 40 chains | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps; levels within 50 ps | engine partition 350.3 ps, skew 39.9 ps PASS; distributor 231.3 ps, skew **62.3 ps MISS**; rebuilt top 641.5 ps, skew 142.9 ps, levels within 31.4 ps PASS | PASS (49.9 ps distributor skew) | `scripts/physical/clock_tree.py` |
| four-state run | no unknown control output | PASS (after the engine's Icarus copy, commit `c7671dc`) | PASS | `scripts/xcheck/` |

## Open items

- Release 1.1 is not made. The clean build's top stopped in detailed routing with 8 violations in
  a 0.12 um gap between the west engine copies' blocked area and the sensor's obstruction.
  Blocking the copies' edge strips made it worse (135 violations, reverted); rounding the sensor's
  obstruction inward across the vertical channel (`408658d`) routes the top with 0 violations. That
  top was built outside `make`, and only sign-off's timing groups and the top's SLVT, clock-tree
  and scan-shift checks ran on it (all three pass): setup misses by 14.9 ps at 12 endpoints of the reorder buffer's write
  arbitration, and 6 pins exceed the 320 ps slew limit by 13 ps. The top's full sign-off, flat
  timing, sensor timing and supply, idle power, drc markers and the hand-off views have not run on
  the release 1.1 RTL (`runs/release_1_1.rst`).
- The distributor's clock skew is 62.3 ps against 60 ps in the release 1.1 build (49.9 ps in
  release 1.0).
- The engine partition's box and the die grew with the forward start's storage (about 400 flops
  an engine), so the locked outline goals of release 1.0 stand in `signoff/pending`
  (`doc/floorplan.rst`, Partition sizes).
- EP = 1's forward start is elaborated, not simulated, since the bench runs at EP = 2 (design
  review R17). The directed mutants do not reach its start-row counter.
- Mutant survivor of the release 1.1 engine partition's draw: the load enable of the warm-up
  recursion's sample register stuck at 1 (survivor 98). Outside a run the register's value reaches
  no loaded stage, so we hold it to be equivalent; no test can catch it.
- Flat timing passed in release 1.0 with margins that only the top's repair sees
  (`flow/repair_constraints_mlsd_top.tcl`): input budgets count from the mean arrival of the
  registers that a run sees, and the partitions' views give clock-to-output arcs about 7 ps longer
  than the flat paths at FF (`runs/top_crossing.rst`).
- The top's worst setup path, in the reorder buffer (`u_reorder.hold_full` to
  `u_reorder.write_data`: +6.7 ps in release 1.0, -14.9 ps in the rebuilt release 1.1 top), comes
  from the write arbitration: the lowest full holding register is found by an 8-bit add and its
  grant selects 96 data bits and the write register's load in the same cycle, so one `hold_full`
  bit reaches about 105 loads through a buffer tree. Registering the grant would remove it; the RTL
  freeze opened for the forward start alone, so it was not changed.
- The partitions' timing views carry no OCV derate in their setup and hold checks, so a hold check
  at a partition's input is about 5% of the partition's paths more optimistic than flat timing,
  which holds it.
- The top's drc: M4.W.3 markers on the M4 supply pins of the SRAMs inside the partitions, which the
  top's run does not draw. It stands in `signoff/pending` as a fault of the sign-off tool;
  `scripts/physical/drc_sram_markers.py` stands in and passes in release 1.0.
- The top's own scan chains now turn at the die center: 2 crossings each of the three clk chains,
  out from and back to their pins at the west side channel, in the release 1.1 build's placement
  (16 crossings in all in release 1.0).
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
