Power breakdown of release 1.3
==============================

Release 1.3's top signs off at 141.0 mW (estimate). This note says where that power goes, on the
release build's databases (clean build at ``430df3b``), before any change for release 1.4. All
figures are at the typical corner with the sign-off parasitics, and every SRAM figure rests on the
fakeram abstracts, so all of them are estimates.

How the sign-off figure is made
-------------------------------

The top's ``power_mw`` is the average over the whole workload run (5,249 ns), not over its full-load
part. The partitions count as macros at their own sign-off figures, and the analysis adds 1.5, 4
and 3 mW to each 64x28, 256x64 and 128x64 SRAM on top of its Liberty power.

============================================ ========
part of the top's 141.0 mW                   mW
============================================ ========
four engine partitions (26.56 mW each)       106.25
distributor                                  16.76
reorder SRAMs (Liberty 3.11 mW + 3.0 each)   12.23
sensor                                       1.40
top's own standard cells                     4.40
============================================ ========

Of an engine partition's 26.56 mW, 12.47 mW are its four SRAMs (6.0 mW added, 6.47 mW Liberty)
and 14.09 mW are standard cells. The SRAM models charge 1.345 pJ on each clock edge whatever the
enables do, so an SRAM costs what its clock pin toggles. Over the workload run the engines' root
gates are open 55.2% of the time, an engine is busy 40.9% of it and an SRAM's enable is high
39.0% of it. The workload holds the block idle for 2,200 ns with every engine disabled, and before
and after its full-load burst every engine is enabled with no window, which keeps its gate open.

Full load
---------

``make power-breakdown`` (``scripts/power_breakdown/breakdown.py``) reads the power ratio's
full-load window of the same workload run (3,105 to 4,829 ns) on the signed-off netlists, gives
every instance its power, and follows each clock from its port through the tree to the registers.
A register's clock-pin power is its internal power with its data, scan and output pins held still.
On the release build the standard cells draw 132.655 mW at full load, the power ratio's figure.

Excerpt of ``build/power_breakdown/breakdown.txt``, mW at full load, one engine partition being the
mean of the four copies::

    level                    group                  internal   switch  leakage    total
    top's own                clock tree buffers        1.092    1.027    0.001    2.120
    top's own                register clock pins       2.077    0.000    0.000    2.077
    top's own                registers, rest           0.993    0.526    0.001    1.520
    top's own                combinational             1.137    1.697    0.010    2.844
    top's own                macros (Liberty)         10.758    0.000    0.258   11.016
    distributor              clock tree buffers        0.766    0.624    0.000    1.390
    distributor              register clock pins       1.449    0.000    0.000    1.449
    distributor              registers, rest           0.505    0.162    0.000    0.667
    distributor              combinational             0.450    0.697    0.035    1.181
    distributor              macros (Liberty)          5.406    0.000    0.258    5.664
    engine partition         clock tree buffers        3.573    2.697    0.000    6.271
    engine partition         register clock pins       6.359    0.000    0.000    6.359
    engine partition         registers, rest           2.821    1.042    0.002    3.865
    engine partition         combinational             6.211    6.985    0.157   13.353
    engine partition         macros (Liberty)         10.759    0.000    0.516   11.275

    LEAKAGE BY THRESHOLD VOLTAGE (mW, standard cells)
    top's own                RVT 0.0014  LVT 0.0025  SLVT 0.0072
    distributor              RVT 0.0011  LVT 0.0006  SLVT 0.0332
    engine partition         RVT 0.0047  LVT 0.0027  SLVT 0.1513

    CLOCK TREE CELLS (per copy: count, mW)
    distributor              BUFx12_ASAP7_75t_R 148 (1.362), BUFx4f_ASAP7_75t_R 2 (0.029)
    engine partition         BUFx12_ASAP7_75t_R 695 (6.271)

    ENGINE PARTITION BY UNIT (u_engine_partition_0, both engines, mW)
    unit                                                              cells clk pins     regs    other    total
    SRAMs                                                                 4    0.000    0.000   11.275   11.275
    branch metric units                                               16216    2.186    1.904    4.841    8.931
    partition: clock tree, gates, edge registers, ports and spares     2950    0.258    0.135    6.555    6.948
    engine: pipeline and SRAM wiring                                  16473    3.219    1.114    1.533    5.865
    max-log unit                                                       5642    0.478    0.509    2.094    3.081
    forward recursion                                                  4409    0.073    0.079    1.841    1.993
    backward recursion                                                 4430    0.073    0.081    1.809    1.962
    warm-up recursion                                                  4557    0.073    0.044    0.931    1.048

    CLOCK GATING AT FULL LOAD
    top's own: 2251 registers, 1851 behind a clock gate (82.2%)
      u_core_control.u_datapath_gate.u_icg             enable duty 1.000, 1853 registers and macros behind it
    distributor: 1431 registers, 668 behind a clock gate (46.7%)
      u_clock_gate.u_icg                               enable duty 1.000, 668 registers and macros behind it
    engine partition: 6283 registers, 6106 behind a clock gate (97.2%)
      g_engine[0].u_clock_gate.u_icg                   enable duty 1.000, 3048 registers and macros behind it
      g_engine[1].u_clock_gate.u_icg                   enable duty 1.000, 3062 registers and macros behind it

The clock gates each take under 0.01 mW and the fill, tap and decap cells none, so they are left
out of the excerpt.

What it shows
-------------

- Leakage is 0.7 mW of 132.7 mW, and SLVT cells hold 0.19 mW of it. Swapping SLVT cells on paths
  with slack would gain little power, so we leave the threshold voltages alone.
- In an engine partition 12.6 of 29.8 mW of standard-cell power are the clock tree and the
  registers' clock pins. The gating is throughout, but every gate is a root gate and is open
  all the time at full load, so the clock reaches each of the 6,283 registers in every cycle.
- The tree is 695 BUFx12 for 6,287 sinks. The builder clustered the sinks in groups of 10 to 20
  within 50 um and gave each cluster a BUFx12, so a leaf drives about ten clock pins.
- The engine's held registers load rarely at full load, yet take their clock in every cycle.
  In one engine these are the row buffer (384 flops, one beat position in six per window), the
  start and warm-up buffers (128 each, two beats per window), the three sets of expected levels
  (144 each, once per window), the level stage (62), the targets (65) and the warm-up result
  (36): 1,235 of 3,016 registers, about 1.2 mW of clock-pin power and their hold multiplexers.
- The branch metric units' pipeline registers (360 in each unit) load in every cycle. The warm-up
  unit runs about half of the time, but its pipeline would need a valid of its own to be gated.
- At sign-off, over the whole workload, an enabled engine with no window keeps its root gate open
  for 14% of the run, with its SRAMs and its tree running. The top's datapath gate does the same.

How the release 1.4 changes follow from it is in ``runs/release_1_4.rst``.
