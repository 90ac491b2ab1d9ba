Engine partition, first synthesis
=================================

The first synthesis of ``mlsd_engine_partition`` (two engines) came out at twice the planned size,
which decided the partition box and through it the die.

Settings: ORFS synthesis at CORNER = WC, ASAP7_USE_VT = RVT LVT SLVT, SYNTH_ARGS = -noabc, an empty
ADDER_MAP_FILE, SYNTH_HIERARCHICAL = 1, DFFHQx4 kept out so that every flop maps to DFFHQNx1.

From ``build/mlsd_engine_partition/synth_stat.txt``::

    48014 6.38E+03 cells
     5256  1532.65   DFFHQNx1_ASAP7_75t_R
        4  300.988   fakeram7_64x28
   Chip area for top module '\mlsd_engine_partition': 6375.905380

Each engine is about 24,000 cells: three branch-metric units of 2,500 cells, three recursions of
2,100, the max-log unit of 2,700 and 7,000 cells of control, pipeline and SRAM wiring.

========================= ========== ========== ===============
run                       cells      um2        against 24,000
========================= ========== ========== ===============
empty adder map, -noabc   48,014     6,376      2.0 times
stock adder map, -noabc   46,836     6,066      2.0 times
========================= ========== ========== ===============

The stock adder map saves only 5% of the area, so we kept the empty map, which keeps FAx1 chains out
of the recursion loops. The planned 92 x 68 um box would hold the netlist at 102%. We resized the box
to 136.08 x 91.8 um (54% after the scan swap) and the top with it to 411.2 x 205.6 um, as derived in
the floorplan notes. The netlist stays within the specification's size of 48,000 cells for this
level. Later RTL revisions gave 46,040 and 47,339 cells.
