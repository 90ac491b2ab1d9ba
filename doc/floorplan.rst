Arkose-MLSD floorplan
=====================

The block is a 2:1 die with the distributor on the west side, four copies of the engine partition
around the die center, the reorder column on the east side and the sensor at the center. Samples
flow west to east through the horizontal channel, which holds the feed bus and the result returns.
The flow scripts in ``flow/`` build this floorplan from the synthesized netlists, and
``scripts/check_floorplan.tcl`` holds every placed level to the figures below.

Partition sizes
---------------

The engine partition synthesizes to about twice its planned size, so we size the boxes from the
netlists at the planned 54% utilization. Utilization counts standard cells and macros over the
partition's box, after the scan swap (an SDFHx1 is 0.0729 um2 larger than a DFFHQNx1). The cell
figures are those of the synthesis that each box is sized from, at ``b7e462c`` for the engine
partition and ``df70d44`` for the distributor, and of the top's second synthesis in the runs table.

================== ======== ========== ========== ========== ==============
level              cells    cells um2  macros um2 box um     utilization
================== ======== ========== ========== ========== ==============
engine partition   52,002   6,551      301        143.964 x  see below
                                                  93.96
distributor        11,278   1,386      1,376      44.00 x    54.0% at start
                                                  124.47
top                9,303    1,278      646        419.84 x   channels only
                                                  209.92
================== ======== ========== ========== ========== ==============

The flow then adds cells, and the utilization check (``scripts/physical/utilization.sh``) holds each
partition from its start to its routed layout, both over the box. The start, read after the scan
swap, may stand within 1.5 points of 54%, since the taps, the spare cells and the SRAMs' LEF
outlines (larger than their Liberty areas) come on top of the synthesized cells. The routed bound
is 58%. The flow adds cells in placement repair, for the clock tree, for the input port buffers
and tie cells, and in setup and hold repair. Hold repair stands at the SRAM write pins (the SRAM
view asks 50 ps of hold), at the input ports (every port minimum is 0 ps) and on scan shift paths.
In release 1.3's build at ``430df3b`` the engine partition ran from 55.4% at the start to 57.8%
routed.

The distributor's SRAMs are clocked one stage ahead of the leaf nearest them, each from a buffer
of its own beside its clock pin. From the leaf they would be clocked after their write registers,
and their hold would take many buffers at the write pins. The buffer is a BUFx4f
(``flow/cts_mlsd_distributor.tcl``), because a BUFx12 clocks the SRAMs far enough ahead of the
flops to take the skew over all registers past the 60 ps limit. In release 1.1's build the
distributor's skew at SS was 48.7 ps.

The sizes are estimates that rest on the SRAM abstracts. The engine partition's box keeps the top at
2:1 with 44 um side columns: with channels of 12 um between the engine copies, 10 um to the side
columns and 5 um margins top and bottom, the die is ``W = 2w + 12 + 2*10 + 2*44 + margins`` wide and
``H = 2h + 12 + 10`` tall. ``W = 2H`` leaves side margins of ``(4h + 44 - 2w - 120) / 2``, so w can
be at most ``2h - 38``.

The engine partition's 6,551 um2 of cells, 452 um2 for the scan swap and 301 um2 of SRAMs need
13,526 um2 at 54%. With h = 93.96 um (348 rows) and w = 143.964 um (2,666 sites) the box is
13,527 um2, the die is H = 209.92 um and W = 419.84 um (88,133 um2), and the side margins are
5.96 um. The distributor keeps the 44 um width of its column and is only as tall as 54% needs,
124.47 um (461 rows), centered on the horizontal channel. Its box is 5,477 um2 against the
sign-off goal of 5,480 um2.

Placement
---------

- Engine partition: two 64x28 SRAMs of each engine stand flush with its outer edge (engine 0 west,
  MY; engine 1 east, R0), pins facing inward, with 10 um between the two of a pair for hold buffers.
  Every signal pin is on the south edge of its own frame, M5 on every sixth track. The field
  starts 14 um short of the south-east corner and runs westward: clock, feed, results, control,
  scan. The corner itself is kept free because the top's nets that pass the sensor climb to M6
  there (run record, Top routing at the sensor crossing).
- Copies: NW R0, SW MX, NE MY, SE R180. The south edge then faces the horizontal channel and the
  south-east corner faces the die center in all four.
- Distributor: the two 256x64 SRAMs (MY, pins east) stand against its west edge above and below the
  sample pins at mid-height. Feed pins leave its east edge at the same height, configuration and
  status above them, clock, reset and scan below.
- Sensor: upright (R0) at the die center on the M5 track grid, filling the horizontal channel's
  height in the vertical channel. Rows are cut 2 um around it, which keeps its halo free of cells,
  and an M1 to M4 obstruction covers sensor and halo. M6 stays open over it for the crossing.
  Beside the halo, on both sides, the channel's rows end 6 um further out, so that the nets that
  pass the sensor climb to M6 in strips free of cells. The top's M5 and M6 straps stop at the
  crossing, since the M6 straps across the sensor would take about 24 of its 187 tracks. The M7
  straps pass over it.
- Reorder column: the two 128x64 two-port SRAMs stack about the center line with pins facing west,
  8 um from the east edge, where the LLR output flops sit. Rows stop 2 um from them.
- Top pins: samples west at the channel's height, LLRs east, APB on the north edge and the clock
  on the south edge, both at the west side channel, with reset and scan beside the clock. The side
  channel reaches the horizontal channel without passing the sensor, where the vertical channel
  meets it only on M5 over the halo. The east copies' scan pins (``scan_in[31:16]``,
  ``scan_out[31:16]``) stand at the east side channel instead, so that their chains reach the east
  half of the horizontal channel without crossing the die center.
- Vertical channel: no rows within 90 um of the sensor's halo, that is, none at all. Repeaters of
  the feeds and results placed there would send their nets back to the horizontal channel through
  the halo's side strips, where M6 is the only way east or west.

Channels between the partitions are 11.98 um (vertical), 12.0 um (horizontal) and 10.03 um to the
side columns.

Port budgets of the partitions
------------------------------

Every partition port is registered at the partition edge, so a path between two partitions is
launch register, output pin, top wire, input pin, capture register within one 1000 ps cycle less
30 ps of setup uncertainty. We give each partition 270 ps on its own side of the pin, which covers
a scan flop's clock-to-output (96 ps at SS), a buffer and up to about 100 um of wire inside the
partition, and leaves 430 ps for the top wire and the clock skew between the two partitions.

============================= =========== ============ ==========================================
ports                         input max   output max   reason
============================= =========== ============ ==========================================
``feed_*``, ``config_*``,     700 ps      700 ps       1000 - 30 - 270 inside; the top wire gets
``result_*``, ``status_*``,                            1000 - 30 - 270 - 270 = 430 ps
``partition_index``
``sample_*`` (distributor)    450 ps                   the top's 400 ps and 50 ps for the 10 um
                                                       from the west pins
``rst_n``                     400 ps                   from the top's synchronizer, about 150 um
                                                       of buffered wire; 570 ps remain for the
                                                       partition's reset fan-out
``scan_in``, ``scan_out``     3000 ps     3000 ps      shift at 10 ns: the top's 2000 ps tester
                                                       budget and up to 1000 ps of top wire
============================= =========== ============ ==========================================

Every minimum is 0 ps, so hold is checked against the mean clock arrival. At 430 ps the top wire
reaches about 200 um of buffered M5 or M7 at SS, which covers the feed bus from the distributor's
east edge (x = 53.5 um) to the engine pins at the die center (x = 200 to 212 um) and the returns
from there to the reorder column (x = 358 um) without repeater flops.

Port buffers
------------

Every data and control port of a partition meets exactly one buffer at its pin.
An input loads one BUFx2 and nothing else, and an output is driven by one BUFx4f and loads nothing
else. The flow inserts them ahead of the clock tree and keeps repair from sizing, merging or
removing them, so that each view gives the top a known drive and a pin load of one small buffer.
The output buffer is sized for the top's wires of up to 200 um rather than for the 4 fF that the
partition's SDC sets. The clock port (``clk``) is the only exception, since the clock tree drives
it. ``scripts/port_buffers/check.tcl`` holds every routed partition to this, and
``scripts/port_buffers/view_ports.py`` reads the drive and the pin loads from the views
(integration notes, Partition ports).

Spare cells
-----------

Every level carries spare cells for metal-only fixes. They are grouped in clusters of 17 cells, a
mix taken from the cells that this design's own logic is built of (XNOR2, AO21, NAND2, NOR2 and
inverters lead the engine partition's netlist):

============ ===== ==================================================================
cell         count use in a fix
============ ===== ==================================================================
INVx2        2     inversion, a small delay or a weak buffer
BUFx2        1     a buffer on a longer wire
NAND2x1      2     AND, OR with inverted inputs, a gated enable
NOR2x1       2     OR, AND with inverted inputs
AOI21x1      1     AND-OR, as the AO21 and OA21 of the netlist with an inverter
OAI21x1      1     OR-AND
AOI22x1      1     a two-input select with an inverter
OAI22x1      1     a two-input select with an inverter
AO22x1       1     a two-input select (MUX2), since the kit has no MUX2 cell
XOR2x1       1     a compare or a parity term
XNOR2x1      1     a compare, the engine's commonest gate
SDFHx1       2     a register, on the clock tree and the scan chain
TIELOx1      1     the low tie of every input of the cluster
============ ===== ==================================================================

A cluster's area is 2.32 um2. The flow places one cluster in each square of the level's spare
pitch that holds registers of the level, at the centroid of those registers, right after global
placement, and the legalizer then spreads it along its row. The pitch gives about 1.2 to 1.7% of a
level's instances, and every register has a cluster within the reach below.

====================== ========= ========= ==================================================
level                  pitch um  reach um  where the clusters stand
====================== ========= ========= ==================================================
engine partition       20        20        over the whole partition, in all four copies
distributor            28        28        over the whole partition
top                    24        24        where the top's registers stand: the reorder buffer,
                                           the APB registers, the crossings and the sensor
                                           interface, and the channels' pipeline registers
====================== ========= ========= ==================================================

Every input of a spare gate is tied to its cluster's TIELO and every output is open. The gates and
their tie nets are marked do-not-touch, so that repair, the tie-cell split ahead of the clock tree
and scan stitching leave them alone. Their supply pins are joined before that mark is set, since
``global_connect`` skips do-not-touch cells.

The spare flops take the clock of the register nearest their cluster's centre, on the branch that
it is on, gated by a root gate or not, and they join that domain's scan chain. Registers behind an
engine's register gates are passed over, since those branches are clocked only when their group
loads, and the nearest other register serves. A flop that a fix uses then needs
no clock wire and no change to the tree, whose balance already counts its pin, and it is shifted
and tested with the rest. The cost is one clock pin per flop, two for about 150 registers of the
level, and on gated branches nothing while the engines are idle. A spare clock gate is not
provided. A fix that needs a new gated branch cannot keep the tree balanced with metal alone, and
the existing gates' enables can be changed with spare gates. The flops are left free of the
do-not-touch mark, because the clock tree builder stops on a do-not-touch sink.

The two tie cells of each metal revision bit (interface, Registers) are placed side by side at the
centroid of the bit's loads and kept do-not-touch as well. ``scripts/spares/list.tcl`` writes the
list of spares into the hand-off views and fails when a cluster is incomplete, a spare input is
not on its tie, a spare output drives anything but its scan chain, a supply pin is open, a register
has no cluster within the reach, or a revision bit's tie cells stand more than 1 um apart.

Top scan ports
--------------

Chains 0 to 31 pass through the engine partitions (8 each), 32 to 35 through the distributor, 36 to
38 hold the top's clk flops and 39 its apb_clk flops. Each chain is cut by location in strips along
the south edge and runs out and back, so that both its ends are near the scan pins.

Power grid and IR drop
----------------------

The static drop is limited to 2% of the supply per rail, 0.5% inside each partition and 1.5% (10.5
mV at 0.7 V) at the top.

- Partitions: M1/M2 rails, M5 straps (0.12 um at 2.16 um per rail pair) and M6 straps (0.288 um at
  4.32 um). The M6 straps are the partition's supply pins. The SRAMs' M4 supply bars meet the M5
  straps that cross them.
- Top: the same rails and M5/M6 straps in the channels, M7 straps (0.544 um, 5.4 um per rail pair)
  across the die that meet the partitions' M6 pins, and an M8/M9 mesh. The M5 and M6 straps stop
  at the sensor crossing (x 197.9 to 221.9 um at the channel's height), where no cell stands.
- Bumps: an 11 x 5 array at 38.2 x 42.0 um, VDD and VSS alternating, so that the middle site sits
  on the sensor and carries VDD_SENSOR. Each bump feeds the mesh at points along the M9 straps under
  its 16 um pad. The power grid stage writes them as sign-off's ``power.sources``, and sign-off
  reads the committed copy ``signoff/mlsd_top.power.toml``, which make compares with the stage's
  list. 28 sites carry VDD and 26 VSS.

Mesh size. At the plan's 2.2 W/mm2 the die draws about 186 mW, 266 mA at 0.7 V, or 9.5 mA a VDD
bump, each feeding about 3,020 um2 (a disk of 31 um radius) from a ring of about 8 um radius. A
mesh whose straps cover a fraction f of each of M8 and M9 per rail has a sheet resistance of
``0.4 / f`` ohm a square (M9 at 0.4 ohm a square), and the drop of a disk fed at its center ring
is ``I * Rs / (2 pi) * (ln(R / r) - 1/2)``. With 1.6 um straps at 8 um per rail (f = 0.2,
Rs = 2 ohm) this is 2.7 mV, 0.38%, which leaves about 1.1% for M7, the via stacks and the
partition pins within the top's 1.5%. A stock mesh (0.4 um at 20 um, f = 0.02) would drop about
27 mV, 3.8%. The figure is an estimate, and signoff's ir check on the routed top gives the measured
drops (integration notes, Power and bumps).

Sensor supply. VDD_SENSOR has its own M8 and M9 straps over the sensor, on the mesh's tracks, and
meets the sensor's M7 pins through V7. The mesh's M9 straps are placed so that one VDD_SENSOR and
VSS pair (5.6 um) lies centered on the 8 um sensor, since a fixed offset from the core leaves no
room for the pair on this die. The VDD mesh stops 1 um short of the sensor. The sensor grid's VSS
strap lies on a mesh VSS track and is joined to the mesh on M8 on both sides. At 2 mA through about
1 ohm of M9 and M8 between the feed points above the sensor and its pins, the sensor rail drops
about 2 mV (0.3%).
