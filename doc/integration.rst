Arkose-MLSD integration notes
=============================

``mlsd_top`` is a hard block in ASAP7, 419.84 x 209.92 um. It takes eight equalized samples a cycle
on its west edge at 1.0 GHz and returns two LLRs for each of them on its east edge, with an APB3
slave on its north edge. Inside it stand four copies of the engine partition, the distributor, the
reorder buffer and another team's temperature and voltage sensor ``tv_sensor``, which sits at the
die center on its own supply ``VDD_SENSOR``. These notes give the chip team what it needs to place,
supply, clock, reset, test and time the block. What the ports and registers do is in the interface
specification, and the processing behind them in the specification.

The design is not signed off. In release 1.5's build both partitions pass their sign-off runs.
The top's run is open on one drc rule alone, which stands as a fault of the sign-off tool (the
SRAM pins inside the partitions, which its drc does not draw). Flat timing across the levels
passes. The README's table of targets and its open items give the status, and each figure there
names its run.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/`` and the sensor's views
into ``build/handoff/tv_sensor/``. The chip instantiates ``mlsd_top``. The partitions' views are
handed over beside it for flat timing across the levels.

=============================== ===================================================================
view                            use
=============================== ===================================================================
GDS                             the layout, with the SRAMs and the sensor as empty cells of their
                                own names (see below)
LEF abstract                    placement and pin access at the chip level
Liberty, SS, TT and FF          timing of the block as one cell
Verilog netlist                 chip netlist, LVS, scan shift timing, gate-level simulation
SPEF, one per corner            parasitics of the netlist, for flat timing
SDC, ``func`` and ``shift``     the block's own constraints of each mode, standalone
``tv_sensor`` LEF and Liberty   the sensor views that the block was built and timed against
spare cell list                 the spare cells of the level for metal-only changes (below)
=============================== ===================================================================

Every hand-off view is built from the RTL frozen in the specification (RTL freeze). The GDS holds no
layout for the three SRAM types (``fakeram7_64x28``, ``fakeram_256x64``, ``fakeregfile_128x64``) or
for ``tv_sensor``. The chip's GDS merge must supply them from the memory compiler and the sensor team.

Outline and pins
----------------

The outline is a 2:1 rectangle with its origin at the south-west corner, and the core sits 1.08 um
inside it. Its size follows from the engine partition's box of 143.964 x 93.96 um (Arkose-MLSD
floorplan, Partition sizes). Signal pins are 0.024 um wide and 0.24 um deep, one on every fourth
routing track (0.192 um). They follow the order of the table, by name and with bit 0 first within a
bus, from the south on the west and east edges and from the west on the north and south edges.

============================================= ======= ===== ==============================
pins                                          edge    layer position along the edge
============================================= ======= ===== ==============================
``sample_window_start``, ``sample_valid``,    west    M4    y 98.7 to 111.1 um
``sample_data[63:0]``
``llr_valid``, ``llr_data[95:0]``             east    M4    y 95.7 to 114.1 um
``apb_clk``, ``apb_rst_n``, ``apb_paddr``,    north   M5    x 48.0 to 63.7 um
``apb_penable``, ``apb_prdata``,
``apb_pready``, ``apb_psel``,
``apb_pslverr``, ``apb_pwdata``,
``apb_pwrite``
``clk``                                       south   M5    x 55.0 um
``rst_n``, ``scan_en``, ``scan_in[15:0]``,    south   M5    x 55.9 to 65.3 um
``scan_in[39:32]``, ``scan_out[15:0]``,
``scan_out[39:32]``
``scan_in[31:16]``, ``scan_out[31:16]``       south   M5    x 364.9 to 370.9 um
``VDD``, ``VSS``                              face    M9    mesh straps over the whole die
``VDD_SENSOR``                                face    M9    straps over the sensor at the
                                                            die center
============================================= ======= ===== ==============================

Signals route on M1 to M7 inside the outline, and M8 and M9 carry the power mesh. The LEF abstract
blocks M1 to M8 over the whole outline, since the M8 power straps are not pins, and leaves M9 to
the supply pins. The chip must route no signal across the block. The pin positions are set by
``flow/floorplan_top.tcl``. Those in the table are computed from the script for this die and the
engine partition's box, not read back from a layout.

Clocks
------

============= ============= ========================= =============================================
clock         period        setup / hold uncertainty  what it clocks
============= ============= ========================= =============================================
``clk``       1.0 ns        30 ps / 8 ps              distributor, engines, reorder buffer, core
                                                      side of the crossings
``apb_clk``   10 ns         300 ps / 8 ps             APB slave, registers, sensor interface and the
                                                      sensor's clock pin
shift         10 ns         as above                  both clocks in scan shift
============= ============= ========================= =============================================

``clk`` and ``apb_clk`` are asynchronous, and the chip needs no frequency or phase relation between
them. Either clock may stop outside a reset. The crossings then wait, and a snapshot is as old as
the stop. With apb_clk slower than 50 MHz, hold ``rst_n`` for at least 8 apb_clk cycles. Every
path between them passes a toggle handshake or the alarm synchronizer (specification, Clocks,
resets and modes). The SDCs bound each such path to one core period with
``set_max_delay -ignore_clock_latency`` and check no hold on it. The periods and uncertainties
hold at SS, 0.63 V and 100 C, and sign-off times both modes at SS, TT and FF with 5% OCV on cells
and nets.

The clock-tree check (``scripts/physical/clock_tree.py``) measured these insertion delays, the
latest from the clock pin to a register, on release 1.5's routed top:

=========== ========== ========== ==========
clock       SS         TT         FF
=========== ========== ========== ==========
``clk``     792 ps     589 ps     472 ps
``apb_clk`` 240 ps     178 ps     143 ps
=========== ========== ========== ==========

Timing model and constraints
----------------------------

Each level has one SDC for each mode, and the top's are:

=========== ==================================== ================================================
mode        SDC                                  settings
=========== ==================================== ================================================
``func``    ``constraints/mlsd_top_func.sdc``    ``scan_en`` = 0, ``clk`` 1.0 ns, ``apb_clk`` 10 ns
``shift``   ``constraints/mlsd_top_shift.sdc``   ``scan_en`` = 1, both clocks 10 ns
=========== ==================================== ================================================

The partitions follow the same naming (``mlsd_engine_partition_func.sdc`` and so on). The committed
SDCs count every port budget from the mean clock arrival at the block's own registers, which they
find in the layout with the sign-off command's helper. The SDCs in ``build/handoff/LEVEL/`` have
that helper resolved: each port delay is a number counted from the register whose clock arrival is
nearest the mean (``-reference_pin``), so they read in any timer with the netlist alone.

================================== ======== ========== ========== ======================================
ports                              clock    max        min        note
================================== ======== ========== ========== ======================================
``sample_*``                       clk      400 ps in  0          the splitter is adjacent
``llr_*``                          clk      500 ps out 0          the FEC sits across the lane
``apb_p*``                         apb_clk  4.5 ns     0          each way
``scan_in[38:0]``,                 clk      2.0 ns     0          setup in ``shift`` only
``scan_out[38:0]``
``scan_in[39]``, ``scan_out[39]``  apb_clk  2.0 ns     0          setup in ``shift`` only
``rst_n``, ``apb_rst_n``                    1.0 ns                bound from the pin, no hold check
``scan_en``                                                       constant in each mode
================================== ======== ========== ========== ======================================

An input budget is the time from the clock edge, as it reaches the block's registers on average,
to valid data at the pin. An output budget is the time that the chip's path from the pin to its own
capture register may take, counted from the same edge. Every minimum is 0, so the chip must hold
its inputs until the mean arrival. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see
4 fF in the block's own timing.

- Use the Liberty views to time the chip in functional mode. Their setup and hold arcs carry the
  block's own 5% on-chip variation, data late against clock early for setup and the reverse for
  hold, since the timer writes the model without derates and ``flow/view_derate.tcl`` moves each
  check table by what the derates change in its port's worst check. Their delay arcs carry none, so
  the chip's own derates apply to them as to any cell. Each output has one arc from ``clk``, the
  latest of its paths, so a hold check at the chip that captures an output reads it late. At FF the
  distributor's ``status_windows_issued[7]`` comes 10 ps earlier on its earliest path than its view
  gives, and the block's own repair reads every partition's arcs 10% early instead of 5% for this
  reason. A chip register that captures the block's outputs should keep similar hold margin beyond
  what the views give.
- The budgets assume that the chip's registers at the other end see the clock edge when the
  block's port registers do. The block's own tree takes about 0.6 ns at SS from ``clk`` to its
  registers (the hand-off SDCs give the mean arrival that the budgets count from), so the chip's
  tree must reach the ``clk`` pin about that much earlier than the chip's registers that exchange
  data with the block.
- Time scan shift from the netlist and the SPEF with the ``shift`` SDC.
- The three SPEF files of a level hold one extraction, because the kit has one set of RC rules
  for every corner.
- Where the chip's paths to the sample, LLR or APB pins need more than the budgets above, the block
  must be timed again with the chip's figures, because its own paths were closed against them.
- For flat timing across the levels, read the three netlists and their SPEFs with the top's SDC,
  with every port budget counted from the register that the top's own timing takes as its mean clock
  arrival (the hand-off SDC's ``-reference_pin``). The mean over every level's registers comes
  earlier (by about 19 ps at FF in release 1.2's build), which moves the budgets. This check
  (``scripts/flat_timing``) passed on release 1.5's build in both modes, with at least 16.9 ps of
  setup slack at SS and 4.0 ps of hold slack at FF.

Partition ports
---------------

Every data and control port of both partitions meets one buffer at its pin (Arkose-MLSD floorplan,
Port buffers). In release 1.2's build the buffers stand within 8.6 um (engine partition) and 9.4 um
(distributor) of their pins, and ``scripts/port_buffers/check.tcl`` passes on both routed
partitions. The views give the top the drive and pin loads below, read by
``scripts/port_buffers/view_ports.py``. The drive is the slope of the clock-to-output transition
between the two largest loads of the table, the worst over all outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 24 18 18

   * - partition
     - view
     - build
     - worst output drive
     - largest output pin load
     - largest input pin load
   * - engine partition
     - SS
     - release 1.2
     - 3.58 ps/fF (``status_busy[1]``)
     - 0.44 fF (``result_valid[0]``)
     - 2.46 fF (``scan_en``)
   * - engine partition
     - FF
     - release 1.2
     - 1.53 ps/fF
     - 0.44 fF
     - 2.88 fF
   * - distributor
     - SS
     - release 1.2
     - 3.58 ps/fF (``status_target[11]``)
     - 0.54 fF (``feed_engine[1]``)
     - 2.28 fF (``sample_data[4]``)
   * - distributor
     - FF
     - release 1.2
     - 1.53 ps/fF
     - 0.54 fF
     - 2.35 fF

The input pin loads are the BUFx2 and up to about 9 um of wire to it.

Resets
------

Both resets are active low, may be asserted asynchronously and are released through a two-flop
synchronizer of their own domain. The logic resets synchronously, because ASAP7's scan flops have
no asynchronous reset, so both clocks must run while a reset is asserted.

=================== ========================= =========================================================
reset               minimum length            effect (interface specification, Resets)
=================== ========================= =========================================================
``rst_n``           16 clk cycles             clears the core and loses windows in flight; the APB side
                                              keeps its registers and holds ``apb_pready`` low until the
                                              configuration has been sent again
``apb_rst_n``       4 apb_clk cycles          returns the registers to their reset values, stops the
                                              sensor and sends the defaults to the core once
both                the longer of the two     everything to reset values
=================== ========================= =========================================================

After ``rst_n`` rises the sample port ignores beats until the second clk cycle after the first
configuration copy lands in the core. The copy lands at most 70 clk and 3 apb_clk cycles after
``rst_n`` rises, and ``apb_pready`` goes high at most 5 apb_clk cycles after it lands.
The chip should therefore send samples only once an APB access started after the reset has
completed.

Scan
----

The block is full scan, and every clock gate's test enable is ``scan_en``. In shift both clocks run
at 100 MHz and the tester drives ``scan_in`` and samples ``scan_out`` with 2.0 ns each way. Each
chain holds one clock domain and at most 1,000 flops. In the release 1.3 build the chains hold
28,814 flops, spare flops included: 6,283 in each engine partition, 1,431 in the distributor and
2,251 in the top (221 of them on chain 39), and the longest chain holds 786.

=========== ========================== ==========
chains      flops of                   clock
=========== ========================== ==========
0 to 31     engine partitions, 8 each  ``clk``
32 to 35    distributor                ``clk``
36 to 38    top                        ``clk``
39          top, APB domain            ``apb_clk``
=========== ========================== ==========

The shift simulation (``scripts/scan_shift``) passed through all 40 chains and 28,814 flops of
release 1.3's routed top. The block is timed in the two modes above only, and no capture mode has
an SDC of its own.

Metal-only changes
------------------

Every level carries clusters of spare cells (floorplan notes, Spare cells), and the top's
``REVISION.METAL`` field tells metal revisions apart (interface, Registers). The hand-off folder of
each level holds ``LEVEL_spares.csv``, one line per spare cell with its level, instance, master,
location in um and cluster. A fix after the base layers are made goes as follows:

1. The fix is made in the RTL and synthesized, and the new netlist is compared with the released
   one to find the gates and registers that change. No tool computes the patch.
2. Spare cells near the change are taken from the list. A spare gate's input leaves its cluster's
   tie net (``spare_N_low``) for the net that it must read, and its output joins the net that it
   must drive. A spare flop keeps its clock, ``SE`` and scan chain connections, and only its ``D``
   leaves the tie. It is clocked by the branch of the registers around it.
3. At least one revision bit is flipped: its net leaves one tie cell of the pair for the other one
   beside it, whose own one-pin net is removed. ``METAL_REVISION`` and the bench's ``+metal_revision`` follow in the change's patch.
4. The changes are written as a list, one ``disconnect INSTANCE PIN`` or ``connect INSTANCE PIN
   NET`` a line, and ``flow/metal_eco.tcl`` applies them on the level's final database with every
   cell locked. It removes the wires of the nets that the list touches and routes those nets again
   while every other wire stands in as an obstruction, so that no other net is rerouted, and ``flow/finish.tcl`` then writes the GDS, netlist and SPEF
   into the change's own build folder.
5. The change has its own sign-off configuration with the level's limits and a ``[frozen]`` table
   against the released database. The cells and fill (``base_layers``), the pins, the pin order and
   the outline must stay, and so must every wire and via on the supply layers above the level's
   routing. Only the routing layers, their vias and the via landings on M1 may differ (M1 to M7 and
   V1 to V6 at the top, M1 to M6 and V1 to V5 in a partition). RTL and testbench changes are a patch
   in ``eco/NAME/`` that make applies to a copy of the sources, and the synthesis of that copy is
   the change's equivalence reference.

A change inside a partition gives the partition a new layout, netlist, SPEF and timing views with
the same LEF, and it needs a revision bit flipped at the top as well. The procedure was tried on a
copy of the top (``make signoff-metal-eco``, metal revision 1). It is not a release, and the
released top reads revision 0.

Power and bumps
---------------

The block has three supply nets at the core voltage (0.7 V, 0.63 V at SS): ``VDD`` and ``VSS`` for
the logic and the SRAMs, and ``VDD_SENSOR`` for the sensor alone. ``VSS`` is shared with the sensor
and joined in metal. The sensor's signals run between the two supplies at one voltage and need no
level shifters.

- Mesh. M8 and M9 straps of 1.6 um at 8 um per rail pair over the whole die, M7 straps that meet
  the partitions' M6 supply pins, and M5 and M6 straps in the channels (``flow/pdn_top.tcl``).
- Bumps. The feed points (``signoff/mlsd_top.power.toml``) form an 11 x 5 array at 38.2 x 42.0 um
  with VDD and VSS alternating and its first site (VDD) at the south-west, 28 sites of VDD and 26 of
  VSS. Each bump feeds the M9 straps of its net under a 16 um pad. The chip's bump map must keep
  these sites and nets, or the IR analysis must be run again with its own.
- ``VDD_SENSOR``. The middle site of the array, over the sensor at the die center
  (209.92, 104.96 um), carries ``VDD_SENSOR`` from its own bump. Its own M8 and M9 straps reach the
  sensor's M7 pins, and the VDD mesh stops 1 um short of them. The sensor draws 2 mA (1.4 mW in the
  power analysis).
- Separation. ``VDD_SENSOR`` must stay a separate net through LVS at the chip. The own check
  ``scripts/sensor_supply`` holds its shapes apart from VDD and VSS on the routed top, and the
  top's LVS passes in its sign-off run (both in release 1.1's build).

The static IR limit of 2% per rail is shared between the levels, since their drops add: 1.5% at the
top (10.5 mV at 0.7 V) and 0.5% inside each partition. Each level was analysed with ideal supplies
at its own supply pins, the partitions at their M6 pins and the top at the feed points under its
bump pads (``signoff/mlsd_top.power.toml``, compared with the list that the power grid stage
writes). The figures are from signoff's ``ir`` check in release 1.1's sign-off runs (release 1.2's
runs read the same worst drop of each level: 1.09%, 0.32% and 0.21%), and they are estimates because
the SRAM power is the figure given for analysis (1.5 mW per 64x28, 4 mW per 256x64, 3 mW per 128x64
two-port) at the abstracts' pins.

=================== ========== ========== ========== =============
level               share      VDD        VSS        VDD_SENSOR
=================== ========== ========== ========== =============
top                 1.5%       0.94%      1.09%      0.17%
engine partition    0.5%       0.27%      0.32%
distributor         0.5%       0.20%      0.21%
=================== ========== ========== ========== =============

The sensor rail's figure is measured at the sensor's pins and leaves out the drop inside the
sensor. The chip's own bump map must replace the feed points before the top's figure is taken as
the chip's.

Sensor macro
------------

``tv_sensor`` stands upright (R0) at the die center, where the package thermal model puts the hot
spot. It covers x 205.92 to 213.92 um and y 98.96 to 110.96 um. It is clocked by ``apb_clk``. A 2 um
halo around it holds no cells, and an M1 to M4 obstruction over the sensor and its halo keeps signal
routing off those layers. M6 stays open over it for the nets that pass the die center. If the chip's
thermal model moves the hot spot, the sensor cannot follow without a new floorplan of the top.

We wrote the sensor's LEF and Liberty views ourselves, from the figures of the requirement and not
from a layout, and the block was built and timed against them. The sensor team's own views must
agree with the following, or the sensor interface must be timed again (``make sensor-timing``):

- Size 8 um wide and 12 um tall (the 12 x 8 um macro standing upright).
- Signal pins on M5 along the north edge, 0.384 um apart from x 0.48 um, in this order:
  ``enable``, ``select[0]`` to ``select[2]``, ``start``, ``clk``, ``code[0]`` to ``code[9]``,
  ``done``, ``alarm``.
- ``VDD_SENSOR`` and ``VSS`` on two full-height M7 straps each.
- M1 to M4 blocked over the whole macro, and M5 below the pin strip.
- Outputs valid 150 to 600 ps after the clock pin (600 ps at SS, 300 ps at TT, 150 ps at FF), with
  at most 20 fF of load.
- Inputs with 200 ps of setup and 60 ps of hold at every corner, 0.6 fF each, and 0.8 fF on ``clk``.

``make sensor-views`` holds the three Liberty views to these figures. Against them the interface
passed at every corner and mode on release 1.5's routed top, with at least 8.808 ns of setup
slack and 11.3 ps of hold slack (``scripts/sensor_timing``).

Estimates
---------

The SRAMs are the kit's abstracts (fakeram), with no layout and with timing views at the typical
corner only, which the SDCs derate by 10% each way. Every figure that rests on them is an estimate:

- setup and hold slack on paths to and from the SRAMs, at every level and in the Liberty views
- power, and the IR drops above
- the partition sizes and utilization, and the outline derived from them (the floorplan notes)
- DRC and LVS, in which the SRAMs are black boxes

The sensor figures rest on our own views in the same way, until the sensor team's views replace them.

What was run
------------

The outline, pin positions and sensor placement are computed from the flow's floorplan scripts. The
bump sites are the committed feed points, which the power grid stage wrote unchanged in the builds
of releases 1.1 to 1.5. The scan chains come from release 1.3's build, the clock, flat timing and
sensor figures from release 1.5's build (the sign-off runs of the three levels and the project's own
checks on the routed layouts), the partition port figures from release 1.2's build, and the IR
table from release 1.1's runs, as it says. The hand-off views themselves have not been read into a chip-level
flow, no chip-level IR analysis with a real bump map has been run, and no silicon exists.
