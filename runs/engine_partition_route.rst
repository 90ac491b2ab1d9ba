Engine partition, routing, fill and sign-off
============================================

``flow/route.tcl`` routes the partition from ``cts.odb`` on M2 to M6 (the tree on M4 to M6),
repairs at global route at SS and FF, and routes in detail. ``flow/finish.tcl`` fills every row,
writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` and reports timing on
extracted parasitics. Both runs below start from the same ``cts.odb`` (committed placement,
49,263 cells), with 8 threads.

First run
---------

Global routing had no overflow, and the busiest layer was M2 at 55%::

    M2              301150        166343           55.24%             0 /  0 /  0
    M3              390502        150426           38.52%             0 /  0 /  0
    Total          1477561        413627           27.99%             0 /  0 /  0

After repair at global route, hold at FF was 2.28 ps short on one scan path between the engines
(``scan_in[7]`` into engine 0's first flop of chain 7), moved by legalizing and rerouting after
the repair. A second hold pass on the rerouted nets left setup +11.3 ps at SS and hold +3.9 ps at
FF. Detailed routing converged in seven iterations and 55 minutes (17,705, 2,971, 2,121, 72, 12,
12, 0 violations), 244,660 um of wire and 538,374 vias.

Sign-off (``build/signoff/engine_partition_full``) passed 24 checks and failed four:

- ``slack``: ``setup/func/SS: -2.2704 ns``, from ``scan_in[3]`` to a first flop of a chain. The
  eight chain heads miss in the functional mode because the functional SDC gives ``scan_in`` its
  3,000 ps shift budget against the 1 ns clock. The flow makes that path setup-false in its own
  sessions, the SDC does not. Every other endpoint met: +9.3 ps at SS on OpenRCX parasitics, the
  worst an output, ``result_llr[4]`` from engine 0 in the west half to the south-east pins.
- ``electrical``: ``slew/func/SS: 20 pins over; worst ... 0.3235 ns (at most 0.32)``, on
  high-fanout nets of both engines. Extraction read up to 1% above the global route's estimate.
- ``ir``: ``drop/VDD: 0.53843 % (at most 0.5), 3.77 mV at g_engine[0].u_engine/g_ram[0]...``,
  and 0.516% on VSS, at the SRAMs, whose 1.5 mW each enters through the M4 bars under the M5 straps.
- ``record``: no row in ``runs/signoff.csv`` yet.

Hold passed, with 1.4 ps at FF on the same scan path (``hold_slack_func_FF_ns 0.001448``), and
4 to 6 ps less than that is expected in flat timing.

================================ ============ ============
sign-off figure                  first run    second run
================================ ============ ============
setup, func SS (ns)              -2.270       -2.267
setup without scan_in heads (ns)              +0.0173
hold, func FF (ns)               +0.0014      +0.0071
slew pins over 320 ps            20           0
clock skew (ps)                  37.6         39.0
port skew (ps, limit 50)         13.1         12.7
clock slew at TT (ps, limit 60)  41.0         41.7
IR drop VDD / VSS (%)            0.538/0.516  0.538/0.516
DRC beyond stock / router        0 / 0        0 / 0
cell area (um2), utilization     6,694, 59%   6,714, 59%
power (mW)                       24.8         24.8
================================ ============ ============

Second run
----------

``repair_design`` at global route now keeps a 10% slew margin, and hold repair a 15 ps margin
(10 ps after the tree). At global route, after repair: setup +17.9 ps at SS, hold +25.8 ps at SS
and +15.0 ps at FF, no pin over the slew limit, with 300 more hold buffers.
Detailed routing again converged in seven iterations, in 51 minutes (17,540, 3,155, 2,166, 60, 2,
2, 0), with 244,859 um of wire and 539,613 vias. On OpenRCX parasitics in ``finish.tcl``: setup
+12.2 ps at SS without the chain heads (worst ``result_llr[2]``), hold +4.2 ps at FF, no pin over
a slew, capacitance or fanout limit.

Sign-off passed 25 checks, ``electrical`` now among them, and failed three: ``slack`` on the same
eight chain heads (-2.267 ns), ``ir`` unchanged (0.538% on VDD, 0.516% on VSS, limit 0.5%) and
``record``. A run of ``slack``, ``exceptions`` and ``sdc`` alone with one more line in the
functional mode, ``set_false_path -setup -from [get_ports scan_in*]`` with its reason, passed all
three (setup +17.3 ps, hold +7.1 ps, four exceptions).

Open
----

- The functional SDC needs that ``scan_in`` exception, as it has for ``scan_out``.
- The drop at the SRAMs is a matter of the partition's grid: their M4 supply bars meet only the
  M5 straps at 2.16 um per rail pair. A denser M5 pitch over the SRAMs in the macro grid would
  add vias where the 2.1 mA of each SRAM enters.
- Hold at FF is +7.1 ps on a scan path into engine 0, and +5 to +6 ps on the port registers
  behind ``feed_data``, which leaves little for flat timing at the top.
