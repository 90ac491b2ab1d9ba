# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![placed top](runs/mlsd_top_placed.png)

The design is **not signed off**, and release 1.0 has not been made. In the closing pass both
partitions were rebuilt by `make signoff` in an empty build folder. The distributor passes its
full sign-off run (SIGNOFF PASS). The engine partition fails one check, ir, on a supply rail that
its floorplan left without a via, and the fix (commit `eaafb25`) has not been rebuilt. The top's
floorplan stopped the build twice on faults at the sensor, each fixed. The rebuilt top reached
detailed routing 432 ps short of setup at global route, since nets entering the die's center
line were globally routed round the partitions, and its detailed routing was stopped. Two
further fixes were judged at global route (commit `dc3050f`), and the top has no sign-off run
from this pass. The RTL is frozen at the RTL of commit `0bcd51b` (specification, RTL freeze). Figures that rest on the SRAM abstracts
(fakeram: estimated timing and power, no layout) are estimates.

## Targets and results

Partition figures are from the closing build's sign-off runs (flow at commit `5d0c68c`, bench at
`f131a7f`); the others name their run.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 178 (176 to 178 over the runs) | bench, `FIGURE latency_cycles` |
| bench runs | all pass | 10 of 10 on RTL at every level | `signoff run --only lock,design,bench,mutants`, `runs/bench_mutants.rst` |
| mutants | 26 of 30, 14 of 20 in control | all 30 of 30; control 19, 20 and 17 of 20 (engine partition, distributor, top) | `runs/bench_mutants.rst` |
| engine partition size | 48,000 cells planned | 47,474 synthesized, 49,527 placed | `runs/signoff.csv` |
| engine partition, sign-off | SIGNOFF PASS | FAIL on ir: VSS 0.88% against 0.5% (estimate); setup +41.0 ps SS, hold +4.8 ps FF, 24.8 mW (estimate) | `signoff run`, `runs/signoff.csv` |
| distributor size | 36,000 cells planned | 9,385 synthesized, 10,607 placed | `runs/signoff.csv` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +18.5 ps SS, hold +11.1 ps FF, 16.7 mW, IR 0.16% (estimates) | `signoff run`, `runs/signoff.csv` |
| top, sign-off | SIGNOFF PASS | not run in this pass; the last full run (previous layout) failed routing, lvs, drc and clocks | `runs/top_signoff.rst`, `signoff/pending` |
| top, setup at global route | met | -432 ps at SS after repair (closing build); -271 ps before repair with the fixes of `dc3050f` | `runs/top_crossing.rst` |
| flat timing across the levels | setup and hold met | not run in this pass (needs the top's sign-off run) | `scripts/flat_timing/` |
| idle power | at most 15% of load | 4.4% (5.2 of 117.5 mW, estimate) on the previous top layout | `scripts/power_ratio/`, `runs/top_signoff.rst` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS at every corner on the previous top layout | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| sensor crossing (R10) | at most 75% of 187 M6 tracks | 24 nets over the sensor in the global route (12.8%); 16 (8.6%) in the previous routed top | `flow/route.tcl` CROSSING, `runs/top_crossing.rst` |
| SLVT share | at most 35% | 27.4% engine partition, 20.2% distributor | `scripts/check_slvt.sh` on the final layouts |
| partition utilization | start 54% (1.5 points), final at most 58% of the box | engine partition 54.5% to 57.0%, distributor 55.0% to 57.6% | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS on both partitions (8 and 4 chains) | `scripts/scan_shift/` |
| clock trees, SS | insertion at most 400 and 300 ps, skew at most 60 ps | engine partition 340.6 ps, skew 64.4 ps (miss); distributor 252.7 ps, skew 68.4 ps (miss) | `scripts/physical/clock_tree.py` |

## Open items

- The engine partition's ir: the first row above the upper SRAM pair had its VSS rail 28 nm
  outside the SRAM grid's halo, with no via to either grid, and its 17 um stubs over the SRAMs
  dropped 0.88%. The rows now keep half a row more from the SRAMs; the power grid stage of that
  change was read back (the rail is gone over the SRAMs, and the first rails above meet the
  straps), but the partition has not been routed or signed off with it.
- The top: the rebuilt top reached detailed routing with setup 432 ps short at global route. The
  cause and the two fixes judged at global route are in `runs/top_crossing.rst`. The top's
  sign-off misses of the last full run (previous layout) stand in `signoff/pending`, and the top
  and flat timing have no figures from this pass.
- Clock skew within a root at SS is 64.4 ps in the engine partition and 68.4 ps in the
  distributor, over the specification's 60 ps target (`make signoff` fails on it).
- The top's drc (M4.W.3 on the partitions' SRAM pins, which its run does not draw) is listed as
  a fault of the sign-off tool; `scripts/physical/drc_sram_markers.py` stands in and has not yet
  run on a top sign-off run.
- The four-state Icarus run reads a rewritten copy of `rtl/mlsd_lms.sv` (one-row accesses to
  `distance_q`), since Icarus 13 cannot compile two variable indices into a packed array.
- R13: the first symbol of every window carries a weaker LLR because the forward recursion starts
  from equal metrics (symbol 0 error rate 5.5% against 3.8e-4, `model/symbol0_study.py`). It stays
  open for release 1.0 and is planned as a functional change after it.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the CI test: model self-check, four-state check, lock, design, bench and mutants at every level, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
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
