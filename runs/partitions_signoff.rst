Partitions and top: first full pass
===================================

We took both partitions through clock tree, routing, fill and GDS with the flow at this commit,
and ran the full ``signoff run`` on each with ``--record`` (figures in ``runs/signoff.csv``).

Engine partition
----------------

The routed engine partition of the previous pass failed slack (the functional SDC timed scan_in
against its 3 ns shift budget) and IR drop (0.538% VDD, 0.516% VSS at the SRAMs). The functional
SDCs now time scan_in's setup in shift only, and the partition grid has M5 straps of 0.216 um at
1.08 um pitch over the SRAMs. The partition was rebuilt from the power grid at 8 threads.

::

  SIGNOFF PASS mlsd_engine_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.001965 hold_slack_ns=0.008776 power_mw=24.785 cell_area_um2=6713.6

========================= ============== ==============
figure                    before         after
========================= ============== ==============
setup slack, SS           -2.27 ns       +2.0 ps
hold slack, FF            +7.1 ps        +8.8 ps
IR drop VDD / VSS         0.538 / 0.516% passes (0.5%)
verdict                   FAIL           PASS
========================= ============== ==============

The flow's own extracted report read -3.1 ps setup at SS on one path; sign-off read +2.0 ps.

Distributor
-----------

Routed clean (0 router violations), setup +14.0 ps, hold +12.9 ps, IR 0.21% VDD and 0.18% VSS,
16.7 mW on the workload. The first routing put the SRAMs' clock pins on leaves of the gated
clock, since the leaf was matched by a name suffix; ``equiv`` and ``rtl`` caught it, and the
match is now on the leaf's root net. The run fails ``rtl`` on 49 registers only:

::

  fail registers: 49 of 1419 registers' next states differ from the RTL: u_lms.distance_q[1][0], ...
  36 registers of the final netlist have no partner: u_lms.distance_q[0][36], ...

Synthesis widens the ``distance_q`` array from 4 words of 36 bits to 2 of 72 (Yosys memory
widening), so the netlist's ``distance_q[1][k]`` is the RTL's ``distance_q[2][k]``, and the check
pairs registers by name first. The fan-in of each ``best_zero_q`` register confirms the mapping.
``equiv`` and the gate-level bench pass. The item is in ``signoff/pending``; a packed declaration
of the array keeps its names and is the planned change.

Top
---

A trial of the top with the routed partitions' views read -1.87 ns setup at global route: nets
of 70 to 85 fF along the channels had up to 820 ps of wire delay, and two clock trunks 340 to 360
ps. Timing-driven placement, repeaters every 60 um and buffered trunks followed. Global routing
then overflowed in 36 gcells beside the sensor, which fills the channel's height (R10): up to 8
nets met 6 tracks where the channel's nets climb to M6. Soft blockages beside the sensor's halo
and a lower routing adjustment let global routing finish; detailed routing of the top was
running when this pass ended. The top has no GDS and no sign-off run yet.

Not run
-------

- ``signoff run`` on the top, and the own checks that read it (flat timing, sensor timing,
  scan shift at the top, power ratio, sensor supply).
- The own checks on the final partitions. They ran once on the distributor's previous routing
  (SRAMs on the gated clock): scan shift PASS (4 chains, 1,407 flops), SLVT PASS (20.0%),
  utilization FAIL (62.5% of the core against the 62% bound of the flow's range), clock tree FAIL
  (45 drivers without parasitics in the flow's SPEF; insertion 268/188/144 ps and skew within a
  root 35/27/22 ps at SS/TT/FF).

Second closing pass
===================

Both partitions were rebuilt in the closing build folder by make: the engine partition from its
floorplan (rows kept half a row from the SRAMs), both from the clock tree (registers on branch
nets, the distributor's SRAM clock buffers, ``runs/top_clock_tree.rst``), at their pinned thread
counts (8 and 4). Both routed to 0 router violations. The first engine run failed only ir, on its
pending row::

    fail pending/drop/VSS: nothing fails under the pending row mlsd_engine_partition:ir:drop/VSS: remove the row

The row went, and both partitions were run again with ``--record``::

    SIGNOFF PASS mlsd_engine_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlsd_distributor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== =============== =============== =============== ===============
figure                      engine before   engine after    distrib. before distrib. after
=========================== =============== =============== =============== ===============
setup slack, SS             +41.0 ps        +29.2 ps        +18.5 ps        +10.0 ps
hold slack, FF              +4.8 ps         +3.2 ps         +11.1 ps        +10.3 ps
IR drop, worse rail         0.88% VSS       0.32% VSS       0.16% VSS       0.24% VDD
clock skew, SS (own check)  64.4 ps         45.5 ps         68.4 ps         49.9 ps
utilization of the box      54.5 to 57.0%   54.5 to 56.9%   55.0 to 57.6%   55.0 to 57.4%
power, workload             24.8 mW         24.8 mW         16.7 mW         16.7 mW
verdict                     FAIL (ir)       PASS            PASS            PASS
=========================== =============== =============== =============== ===============

The own checks on both final layouts passed: scan shift (8 and 4 chains), SLVT (27.4% and
20.6%), utilization and the clock tree. The power and IR figures rest on the SRAM abstracts and
are estimates. The figures those runs wrote to ``runs/signoff.csv`` were lost when the build's
work tree was reset, so each partition was run once more on the same layout with ``--record`` and
``--out`` to a folder of its own (the top's levels check reads the runs under ``build/signoff``,
which stayed as they were). Both gave the same verdict and figures.

Closing build
-------------

The closing ``make signoff`` started in an empty build folder of a clean clone (flow at
``79ca747``). Both partitions were synthesized, placed, routed and finished again, and their final
databases came out byte for byte those of the builds above. Their runs, with ``--record``::

    SIGNOFF PASS mlsd_distributor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlsd_engine_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock to compare against, so lock is not applicable there. ``signoff lock`` in the
project's own checkout passes. The figures in ``runs/signoff.csv`` did not change.
