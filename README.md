# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![placed top](runs/mlsd_top_placed.png)

The design is **not signed off**. The engine partition is routed and passes its full sign-off
run (SIGNOFF PASS, setup +2.0 ps, hold +8.8 ps). The distributor is routed and fails one item,
`rtl` (listed in `signoff/pending`: synthesis reshapes one array, so 49 register names pair
wrongly). The top is placed with its clock tree; its routing, GDS and sign-off run are not done
(`runs/partitions_signoff.rst`).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 177 (176 to 178 over the runs) | bench, `FIGURE latency_cycles` |
| bench runs | all pass | 9 of 9 on RTL | `signoff run --only lock,design,bench`, every level |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (top) | `runs/bench_mutants.rst` |
| engine partition size | 48,000 cells planned | 47,478 synthesized | `runs/runs.csv` |
| distributor size | 36,000 cells planned | 9,371 synthesized | `runs/runs.csv` |
| top size (own logic) | 20,000 cells planned | 9,303 synthesized | `runs/runs.csv` |
| placed WNS at SS, engine partition | -50 ps | +31.5 ps | `runs/engine_partition_placement.rst` |
| engine partition after the clock tree | setup and hold met | setup +10.4 ps at SS, hold +23.6 ps at SS and +10.0 ps at FF | `runs/engine_partition_clock_tree.rst` |
| placed WNS at SS, distributor | -50 ps | -9.3 ps (TNS -67 ps) | `runs/runs.csv` |
| placed WNS at SS, top | -50 ps | +4.7 ps | `runs/top_placement.rst` |
| SLVT share | at most 35% | 27.5% engine partition, 20.7% distributor, 6.0% top | `scripts/check_slvt.sh` |
| partition utilization | 54% at start | 55.2% engine partition, 55.5% distributor after placement | `scripts/check_floorplan.tcl` |
| static IR drop | 2% per rail | 0.38% M8/M9 estimate, not run | `doc/floorplan.rst` |
| idle power | at most 15% of load | not measured yet | |
| sign-off | SIGNOFF PASS | not run beyond lock, design, bench, mutants, early | |

Figures of the placed levels rest on the kit's SRAM abstracts (fakeram), which carry estimated
timing and no layout, and the top's figures rest on views written from the placed partitions. All of
them are estimates. Placed timing is with ideal clocks, before any clock tree.

## Open items

- Routing, GDS and the full sign-off run of the top, and `make signoff`'s own checks on it.
- The first symbol of every window carries a weaker LLR because the forward recursion starts from
  equal metrics (symbol 0 error rate 5.5% against 3.8e-4, `model/symbol0_study.py`). The review
  table lists it as open with its reason.
- The own checks (`make own-checks`: scan shift, SLVT, utilization, clock tree, flat timing,
  sensor timing, power ratio, sensor supply) are written and fail on their bad inputs, but have
  not run on the final layouts of this pass.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the CI test: model self-check, four-state check, lock, design, bench and mutants at every level, the engine partition through global placement with its floorplan checks, and `signoff run --early` at every level |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-LEVEL` | synthesis, floorplan, scan, power grid and global placement of one level |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, routing, fill and GDS of a level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first), then the own checks |
| `make image-mlsd_top` | the layout picture in `runs/` |

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports, registers, resets),
`doc/floorplan.rst` (floorplan, port budgets, power grid), `doc/design_review.rst` (review
findings and the tests that cover them). Runs are recorded in `runs/`.
