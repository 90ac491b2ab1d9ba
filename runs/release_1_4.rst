Release 1.4
===========

Release 1.4 takes power out of release 1.3 without changing what the block does, where its cells
stand or how it is timed. The target is the top's sign-off ``power_mw`` at most 126.9 mW, 10% below
release 1.3's 141.0 mW on the same workload run, with the standard-cell figure of the power ratio's
full-load window falling by at least as many milliwatts. Every power figure rests on the fakeram
abstracts and is an estimate. Releases 1.0 to 1.3 stay as recorded at commits ``1b4bc36``,
``24d3e3c``, ``9b7eb6f`` and ``430df3b``.

What changed
------------

The changes follow from the breakdown of release 1.3 (``runs/power_breakdown.rst``).

- Each engine's root gate closes when no window is in flight, enabled or not, and so does the
  top's datapath gate. Over the workload run an enabled engine with no window had kept its gate
  open for 14% of the run, with its SRAMs and its tree running. The partition no longer takes
  ``config_engine_run``, since the scheduler issues no window to a disabled engine.
- Inside each engine the registers that hold a window's data (row buffer, start and warm-up
  buffers, targets, level stage, level sets, warm-up result; 1,245 of 3,016 flops) are clocked
  through six gates of their own, open only in the cycles when one of their registers loads
  (specification, Register clock gates).
- The engine partition's tree clusters up to 30 registers within 20 um. The builder's own choice
  had been 10 to 20 within 50 um, one BUFx12 for every ten clock pins.

The RTL bench passes with these changes, bit-exact, at 8.000 symbols a cycle and 195 cycles of
latency, the figures of release 1.3. The four-state run passes.

Trials on the engine partition
------------------------------

Each idea was judged on the engine partition through its tree stage (``make cts-...`` in a build
folder of its own) before the build. The insertion figures are the tree stage's own estimate at SS
(placement parasitics), over every register. The clock network figure is
``scripts/power_breakdown/tree_estimate.py`` on the stage's database: tree cells, gates and register
clock pins at the typical corner, every root gate open, each register gate open in the share of
cycles that its loads give at full load (row slot 4.5%, start and warm-up buffers 6.3%, targets
3.1%, levels 11%; for the gates of trial 1 one load per window). The start utilization adds the
spares, as the own utilization check does (band 52.5 to 55.5%).

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 12

   * - tree stage of the engine partition
     - insertion at SS, mean (spread)
     - clock network at full load
     - start utilization
     - outcome
   * - release 1.3 (``430df3b``)
     - 368.1 ps (27.0 ps)
     - 11.840 mW
     - 55.4%
     -
   * - 1: a gate for each beat position and each level set, behind the root gate, no load
       multiplexers; clusters of 40 within 25 um behind BUFx8
     - 512.4 ps (58.1 ps)
     - 5.820 mW
     - 51.5%
     - rejected
   * - 2: six gates an engine behind the root gate, loads kept; clusters as in 1
     - 454.8 ps (70.4 ps)
     - 5.884 mW
     - 55.5%
     - rejected
   * - 3: the six gates beside the root gate; clusters as in 1
     - 376.5 ps (64.1 ps)
     - 5.816 mW
     - 55.5%
     - spread
   * - 3 with clusters of 30 within 20 um behind BUFx8
     - 396.0 ps (39.8 ps)
     - 6.059 mW
     -
     -
   * - 3 with clusters of 30 within 20 um behind BUFx12
     - 392.1 ps (32.4 ps)
     - 6.315 mW
     - 55.5%
     - taken
   * - 3 with clusters of 20 within 15 um behind BUFx8
     - 395.1 ps (73.6 ps)
     -
     -
     -

The specification's limits are 400 ps of mean insertion and 60 ps of skew at the final layout,
where release 1.3 read 345.8 and 33.3 ps against 368.1 and 27.0 ps at its tree stage.

- Trial 1 took away the multiplexers that hold the gated registers, about 520 um2 of the
  partition's 6,852 um2 of synthesized cells, and the start utilization fell out of its band.
- In trials 1 and 2 every gate sat at a leaf of the engine's tree and drove a tree of its own, so
  the gated registers came a gate and two levels after the rest, and the tree's latency balance
  delayed every other register as much. Beside the root gate, each gated group has a tree of the
  engine tree's depth.
- With clusters of 40 the root-gated registers of one engine alone spread 52 ps. Clusters of 30
  behind BUFx12 leaves cost 0.5 mW more than trial 3's and halve its spread.

Taken neither in trials nor in the build:

- The distributor's tree with clusters of 40 within 25 um behind BUFx8: its tree fell from 1.201
  to 0.568 mW at full load, but its SRAMs, clocked one stage ahead of the leaves, came 52.5 ps
  ahead of its latest register at the tree stage against 38.5 ps, and its final skew in release
  1.3 was already 50.0 ps against 60.
- ``repair_timing -recover_power 100`` on trial 3's tree stage took 12 um2 off the partition's
  7,732 um2 and nothing that we could measure off its power, so it was left out.
- Threshold voltages: leakage is 0.7 mW of 132.7 mW at full load, SLVT cells 0.19 mW of it.
- The warm-up branch metric unit's pipeline registers (360 an engine) run in every cycle while the
  unit is idle about half of the time, but need a valid of their own to be gated.

The build
---------

Each attempt is one ``make -j3 signoff SIGNOFF_RECORD=--record`` in an empty build folder of a
clean clone, with the lock beside the clone.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what ran
     - outcome
   * - ``2506772``
     - both partitions to their routing stages, the distributor's sign-off run in part
     - Stopped. The CI run of the same commit failed the engine partition's early sign-off run
       on ``sdc`` (``[[timing.port]] config_* matches no port``): the partition's sign-off
       configuration still named the port that the commit removed. ``ac15dd9`` drops the name,
       and the early run of the engine partition's placed database from this attempt then passed
       ``sdc`` (20 of 20). The folder was set aside.
   * - ``ac15dd9``
     - the whole invocation, from an empty folder; both partitions to their sign-off runs, the
       top on to its routing stage and beyond
     - Failed on the engine partition: ``ERROR equiv``, 27 items passed. Eight of its spare
       flops (``spare_10_flop1`` and seven more) took the clock of a row-slot or level gate as
       the registers nearest their clusters, and the check could not decide their next states
       (``8 of 6246 registers' next states are undecided``). ``05f08ba`` passes over registers
       behind register gates when it chooses a spare flop's clock. The distributor read SIGNOFF
       PASS. The top's sign-off run was still running when this was written, with ``routing``
       failed on one M2 spacing marker between a top net (``net1562``) and engine partition 1 at
       (203.568, 97.083) um, and ``power`` and ``ir`` passed.

The distributor's layout does not depend on anything that changed after ``430df3b``, and it came
out of the second attempt with release 1.3's figures to the last digit. The engine partition's
spare flops change with ``05f08ba``, so its figures below from the second attempt are those of
a layout that the next attempt will not repeat exactly.

First figures
-------------

From the second attempt's sign-off runs (``ac15dd9``), against release 1.3's build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - engine partition, sign-off run
     - release 1.3 (``430df3b``)
     - second attempt (``ac15dd9``)
   * - ``power_mw`` (workload run, typical)
     - 26.562 mW
     - 20.787 mW
   * - clock, sequential, combinational
     - 3.536, 5.257, 5.301 mW
     - 1.368, 3.169, 5.233 mW
   * - macros (SRAMs, with the 1.5 mW each that the analysis adds)
     - 12.468 mW
     - 11.018 mW
   * - internal, switching, leakage
     - 15.213, 4.659, 0.690 mW
     - 10.272, 3.829, 0.686 mW
   * - setup at SS, hold at FF (func)
     - +11.9 ps, +3.6 ps
     - +18.5 ps, +4.2 ps
   * - static IR drop
     - 0.32%
     - 0.28%
   * - clock tree at SS (own check): mean insertion, skew
     - 345.8 ps, 33.3 ps
     - 372.8 ps, 40.1 ps (limits 400 and 60 ps)

The distributor read 16.759 mW, setup +7.2 ps and hold +11.0 ps, as in release 1.3. Four engine
partitions at 20.787 mW instead of 26.562 mW would take the top's ``power_mw`` from 141.0 to about
117.9 mW before any change at the top itself. That figure is arithmetic on the partitions' runs,
not a sign-off run of the top. The top's sign-off run of the same attempt, not finished when this
was written, had written its power table: its own instances draw 8.914 mW (the reorder SRAMs
4.934 mW of it, against 6.227 mW in release 1.3), and with the partitions at their runs' figures
and the analysis's additions (3.0 mW for each reorder SRAM, 1.4 mW for the sensor) that table
sums to 116.2 mW. We read this sum from ``power/instances.tsv``. It is not the run's
``power_mw``, since the run had not ended.
