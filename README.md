# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![placed top](runs/mlsd_top_placed.png)

The design is **not signed off**. The engine partition and the distributor are routed and pass
their full sign-off runs on the frozen RTL (SIGNOFF PASS, 28 checks each). The top is routed to
GDS with 10 router violations left at the partitions' corners beside the sensor; its full sign-off
run and its misses are recorded in `runs/top_signoff.rst` and listed in `signoff/pending`. The
RTL is frozen at the RTL of commit `0bcd51b` (specification, RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 178 (176 to 178 over the runs) | bench, `FIGURE latency_cycles` |
| bench runs | all pass | 10 of 10 on RTL | `signoff run --only lock,design,bench`, every level |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (top) | `runs/bench_mutants.rst` |
| engine partition size | 48,000 cells planned | 47,478 synthesized | `runs/runs.csv` |
| distributor size | 36,000 cells planned | 9,371 synthesized | `runs/runs.csv` |
| top size (own logic) | 20,000 cells planned | 9,303 synthesized | `runs/runs.csv` |
| placed WNS at SS, engine partition | -50 ps | +31.5 ps | `runs/engine_partition_placement.rst` |
| engine partition, sign-off | SIGNOFF PASS | setup +2.0 ps SS, hold +8.8 ps FF, 24.8 mW, IR 0.41% | `signoff run`, `runs/signoff.csv` |
| distributor, sign-off | SIGNOFF PASS | setup +14.5 ps SS, hold +12.1 ps FF, 16.7 mW, IR 0.26% | `signoff run`, `runs/signoff.csv` |
| top, routing | 0 violations | 10 router violations left | `runs/top_signoff.rst` |
| top, sign-off | SIGNOFF PASS | FAIL: 25 passed; routing, drc, lvs, clocks, record pending; setup +4.6 ps, hold +7.3 ps, IR 1.15% | `signoff run`, `runs/top_signoff.rst` |
| flat timing across the levels | setup and hold met | setup -14.7 ps SS, hold -4.0 ps FF (miss) | `scripts/flat_timing/` |
| idle power | at most 15% of load | 4.4% (5.2 of 117.5 mW) | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS at every corner; VDD_SENSOR apart, 0.21% drop | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| sensor crossing (R10) | at most 75% of 187 M6 tracks | 16 nets over the sensor (8.6%) | `scripts/physical/crossing.py` |
| SLVT share | at most 35% | 27.4% engine partition, 19.9% distributor, 4.6% top | `scripts/check_slvt.sh` on the final layouts |
| partition utilization | 62% bound of the flow's range | 59.2% engine partition; 62.1% distributor (miss) | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (5,388, 1,407 and 25,172 flops) | `scripts/scan_shift/` |
| clock insertion, SS | none stated | engine partition 371 ps, distributor 271 ps, top clk 604 ps | `scripts/physical/clock_tree.py` |

The SRAMs are the kit's abstracts (fakeram), with estimated timing and no layout: black boxes at
sign-off. Figures name their run in `runs/`.

## Open items

- The top's sign-off misses, each in `signoff/pending` with its figure, and the 10 router
  violations at the partitions' corners beside the sensor. A repair of them on the routed
  database (`flow/route_eco.tcl`) raised them to 164 in its first iteration and was stopped; it
  is not part of the build. Most nets pass the die's center in the vertical channel's arms beside
  the sensor rather than over it (16 nets on its 187 M6 tracks), and why was not found.
- Flat timing: setup -14.7 ps at SS from an engine partition's status register to the top's
  status sender, hold -4.0 ps at FF inside an engine partition; signoff's slack times the
  partitions by their views and passes.
- The top's drc (2,044 M4.W.3 markers, cause not found), its clock slew at TT (93.8 ps against
  60 ps at 83 pins) and its first recorded figures (no `--record` run yet).
- The distributor's utilization is 62.1% of its core against the 62% bound of the flow's range
  (`make signoff` fails on it).
- No skew or insertion limit is stated; the clock-tree check reports only. The top's clk tree
  spreads 411 ps within its root at SS (timing is met).
- The four-state Icarus run reads a rewritten copy of `rtl/mlsd_lms.sv` (one-row accesses to
  `distance_q`), since Icarus 13 cannot compile two variable indices into a packed array.
- The first symbol of every window carries a weaker LLR because the forward recursion starts from
  equal metrics (symbol 0 error rate 5.5% against 3.8e-4, `model/symbol0_study.py`). The review
  table lists it as open with its reason.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the CI test: model self-check, four-state check, lock, design, bench and mutants at every level, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-LEVEL` | synthesis, floorplan, scan, power grid and global placement of one level |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, routing, fill and GDS of a level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks (scan shift, SLVT, utilization, clock tree, flat timing, sensor timing, power ratio, sensor supply, four-state simulation) |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/design_review.rst` (review
findings and the tests that cover them). Runs are recorded in `runs/`.
