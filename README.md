# Arkose-MLSD

Arkose-MLSD is the soft-output sequence detector of a duobinary PAM4 lane share in an 800G optical
DSP. It takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log BCJR over a
four-state trellis in eight engines, and returns two Gray-bit LLRs per symbol in input order. It is
built in ASAP7 as a top (`mlsd_top`: reorder buffer, APB3 registers, sensor interface) with two
hardened partitions: `mlsd_distributor` and `mlsd_engine_partition`, which is placed four times.

![routed top](runs/mlsd_top_routed.png)

The design is **not signed off**. Release 1.0 is made from the closing build's routed databases
(`runs/release_1_0.rst`), whose release runs pass on both partitions and fail on the top on the
same drc row as below. The closing build is one `make signoff SIGNOFF_RECORD=--record` in an
empty build folder with the flow at commit `79ca747`: every level built to GDS, `signoff run` on
each, then the own checks. Both partitions read SIGNOFF PASS. The top reads SIGNOFF OPEN: every
check passes but drc, whose only failing rule (M4.W.3 on the partitions' SRAM supply pins) stands
in `signoff/pending` as a fault of the sign-off tool, and the project's own stand-in check passes.
Every own check passes, flat timing across the levels included. The RTL is frozen at the RTL of
commit `0bcd51b` (specification, RTL freeze). Figures that rest on the SRAM abstracts (fakeram:
estimated timing and power, no layout) are estimates.

## Targets and results

Figures are from the closing build's sign-off runs (`runs/signoff.csv`) and own checks on the same
layouts (`make signoff`, flow at `79ca747`); the others name their run.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 symbols/cycle | 8.000 | bench `workload`, `FIGURE symbols_per_cycle` |
| latency | at most 288 cycles | 178 (176 to 178 over the runs) | bench, `FIGURE latency_cycles` |
| bench runs | all pass | every run on RTL and gate level at every level | `signoff run` bench and gatesim |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 at every level; control 19, 20 and 17 of 20 (engine partition, distributor, top) | `signoff run` mutants, `runs/bench_mutants.rst` |
| engine partition size | 48,000 cells planned | 47,474 synthesized, 49,518 placed | `runs/signoff.csv` |
| engine partition, sign-off | SIGNOFF PASS | PASS: setup +29.2 ps SS, hold +3.2 ps FF, IR 0.32% VSS, 24.8 mW (estimates) | `signoff run`, `runs/partitions_signoff.rst` |
| distributor size | 36,000 cells planned | 9,385 synthesized, 10,425 placed | `runs/signoff.csv` |
| distributor, sign-off | SIGNOFF PASS | PASS: setup +10.0 ps SS, hold +10.3 ps FF, IR 0.24% VDD, 16.7 mW (estimates) | `signoff run`, `runs/partitions_signoff.rst` |
| top, sign-off | SIGNOFF PASS | OPEN: 27 checks pass (lock not applicable in the build's clean clone); drc open on the pending 'tool:' row (2,120 M4.W.3 markers, all on SRAM supply pins inside the partitions); setup +6.7 ps SS, hold +12.1 ps FF, IR 1.03% VDD, 133.9 mW (estimates) | `signoff run`, `runs/top_crossing.rst` |
| top's drc markers on SRAM pins | every marker on an SRAM's M4 supply pin, partitions' own drc clean | PASS: 2,120 of 2,120 | `scripts/physical/drc_sram_markers.py` |
| flat timing across the levels | setup and hold met | PASS: setup +6.7 ps SS, hold +5.3 ps FF, func and shift | `scripts/flat_timing/` |
| idle power | at most 15% of load | 4.7% (5.5 of 117.8 mW, estimate) | `scripts/power_ratio/` |
| sensor interface and supply | 150 to 600 ps, 200/60 ps; apart from VDD | PASS at every corner and mode (setup slack at least 8.81 ns, hold 21.8 ps); 18 VDD_SENSOR shapes apart from VDD and VSS, IR 0.39% | `scripts/sensor_timing/`, `scripts/sensor_supply/` |
| sensor crossing (R10) | at most 75% of 187 M6 tracks | 20 nets over the sensor in the routed top (10.7%); 41 over the sensor and its halo in the global route | `scripts/physical/crossing.py`, `flow/route.tcl` CROSSING |
| SLVT share | at most 35% | 27.4% engine partition, 20.6% distributor, 3.7% top | `scripts/check_slvt.sh` |
| partition utilization | start 54% (1.5 points), final at most 58% of the box | engine partition 54.5% to 56.9%, distributor 55.0% to 57.4% | `scripts/physical/utilization.sh` |
| scan shift | every chain delivers | PASS: 8, 4 and 40 chains (engine partition, distributor, top) | `scripts/scan_shift/` |
| clock trees, SS | insertion 400, 300 and 700 ps; skew 60, 60 and 150 ps; levels within 50 ps | PASS: engine partition 340.7 ps, skew 45.5 ps; distributor 252.9 ps, 49.9 ps; top 634.8 ps, 131.3 ps, levels within 30.7 ps | `scripts/physical/clock_tree.py`, `runs/top_clock_tree.rst` |

## Open items

- Flat timing passes with margins that only the top's repair sees: it reads two kinds of hold path
  harder than its own sign-off does (`flow/repair_constraints_mlsd_top.tcl`). Input budgets count from the
  mean arrival of the registers that a run sees, 18.8 ps later at FF in the top's own run than in
  flat timing, and the partitions' views give clock-to-output arcs about 7 ps longer than the flat
  paths at FF. The worst flat hold path (`sample_data[63]` into the distributor, +5.3 ps) reads
  +44.9 ps in a timing session of our own with the top's SDC and the views at FF
  (`runs/top_crossing.rst`).
- The top's worst setup path, in the reorder buffer (`u_reorder.hold_full[0]` to
  `u_reorder.write_data[92]`, +6.7 ps at SS), lost 35 ps against the previous build when the extra
  hold buffers moved the placement; it fans out to 105 loads through a buffer tree and was not
  repaired further.
- The partitions' timing views carry no OCV derate in their setup and hold checks either (the
  model comes out the same with and without the partition's derates), and the top's SDC derates
  cell delays but not checks. A hold check at a partition's input is therefore about 5% of the
  partition's clock and data paths (some 8 ps at FF) more optimistic than flat timing; flat timing
  is the check that holds it, and it found no miss of that kind in this build.
- The top's drc: M4.W.3 markers on the M4 supply pins of the SRAMs inside the partitions, which
  the top's run does not draw, while each partition's own run passes drc. It stands in
  `signoff/pending` as a fault of the sign-off tool, tried again in the closing build with the same result;
  `scripts/physical/drc_sram_markers.py` stands in and passes.
- `make signoff` now fails when a level reads anything but SIGNOFF PASS, SIGNOFF OPEN included.
  In the closing build it exited 0 with the top OPEN, since the sign-off command exits 0 on OPEN.
- The top's own scan chains cross the die center 16 times, since the stitching orders a strip's
  flops by height across both halves of the die (`runs/top_crossing.rst`).
- The level balance of the top's tree counts the top's registers 33 ps earlier than its placement
  estimate, an offset measured on one build; the build before read 29.4 ps between the levels
  with no offset (`runs/top_clock_tree.rst`).
- The four-state Icarus run reads a rewritten copy of `rtl/mlsd_lms.sv` (one-row accesses to
  `distance_q`), since Icarus 13 cannot compile two variable indices into a packed array.
- Mutant survivors: the resets of `backward_valid` and `warmup_done` (self-emptying within six
  clocks of a reset shorter than the specified 16 cycles) and one equivalent reset value
  (`runs/bench_mutants.rst`). The bench's reset sweeps were extended; the survivors remain.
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
