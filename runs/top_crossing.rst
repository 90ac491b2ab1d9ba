Top routing at the sensor crossing
==================================

The routed top of the first full pass ended detailed routing with 10 violations, all within a
micron of the partitions' corners beside the sensor (x 198.6 to 199.6 um, y about 97 and 108.7 um),
and LVS found 3 shorts at the same places. The router's report (``route_drc.rpt``) reads::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:net1629
        bbox = (199.6000, 97.6320) - (199.6190, 97.6560) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:net2563
        bbox = (199.5710, 97.2000) - (199.6000, 97.2240) on Layer M4
    violation type: Short
        srcs: net:net2241 net:result_first\[1\]
        bbox = (198.9000, 108.6790) - (198.9180, 108.9770) on Layer M3

What we read
------------

The guides of that routed database were written with ``scripts/physical/route_guides.tcl`` and
read with ``scripts/physical/guide_map.py``. net1629 is a feed net from the west channel to an
east copy. Its guides run M4 east along the channel into the global-routing cell at x 199.50 to
200.07 um, which the halo covers but for 0.1 um, then M5 down the 2 um strip between the
partition's corner and the sensor, M2 across the south arm at y 93 um, M7 up the strip on the east
side, and M6 east::

    M4 (193.23, 97.47) (200.07, 98.04)
    M5 (199.50, 94.62) (200.07, 98.04)
    M2 (199.50, 92.91) (210.90, 93.48)
    M7 (210.33, 92.91) (210.90, 99.18)
    M6 (210.33, 98.61) (217.17, 99.18)

Most nets that pass the center did the same. The global router's guides cross the sensor's center
line 18 times on M6 over the sensor and 196 times in the vertical channel's arms (on M2, M4 and
M6), and the routed DEF has 16 nets on M6 over the sensor (8.6% of its 187 tracks). Nets per 2 um
cell, in percent of the layer's tracks, x 194 to 218 um (the halo spans x 199.6 to 211.6 and y 94.8
to 110.8, the sensor x 201.6 to 209.6 and y 96.8 to 108.8)::

    M5            194 196 198 200 202 204 206 208 210 212 214 216
     110.0          0   0  72 130  50  38  29  79  86  38   0   0
     108.0         31  22  98 118  53  31  14  55 118  79  19  43
     102.0          7  17  17  38   0   0   0  12  48  10   0   2
      96.0         31  17  94 118  17   5   0  38 127  84  19  43
    M6
     106.0        109 118 154 176  64  45  19  77 150 154 125 128
     102.0         99 102 106  96  42  32  10  32  83  83  80  80
      98.0        106 112 122 125  45  26   3  51 141 134 106 106

Three causes follow from these figures:

- All four copies' pin fields ended 2 um from the corner that faces the die center, so four pin
  fields and every net that passes the center met in the strips beside the sensor.
- The only vertical way from the horizontal channel into the arms is M5 or M7 in the 2 um strips
  between the partitions' corners and the sensor. The global router bent most crossing nets
  through them (up to 130% of M5's tracks) rather than over the sensor on M6, which stayed nearly
  empty.
- The M1 to M4 obstruction over the halo ended inside global-routing cells (0.57 um from the die's
  origin), so the cells at the channel's end kept a 0.1 um sliver of M2 to M4 that the global
  router counted and detailed routing could not use. Five of the ten violations are M4 wires there.

The routed center before the fix (M2 blue, M3 green, M4 orange, M5 violet, M6 red, M7 cyan; x 185
to 226 um, y 88 to 118 um, drawn by ``scripts/physical/layout_window.py``):

.. image:: mlsd_top_center_before.png

Fixes
-----

- The engine partition's pin field now ends 14 um short of that corner, with pins six tracks apart,
  the clock first, then the feed and the results, which are the nets that cross the center.
- The halo's obstruction extends outward to whole global-routing cells.
- The trees now buffer each partition's clock pin (``runs/top_clock_tree.rst``), which moved the
  partitions' clock nets out of the strips as well.

A trial top, placed with the new pins and the new tree on the partitions' previous views and
routed globally (the flow's own settings), kept M5 in the strips at 29 to 67% of its tracks::

    M5            194 196 198 200 202 204 206 208 210 212 214 216
     110.0          0   0  19  46  17  14   5  48  46  10   0   0
     108.0          0   2  24  48  14  10   2  36  62  24   0   2
     102.0          0  12  12  34   0   0   0   7  24   0   5   7
      96.0          0   2  53  53  14   0   0  26  67  22   0   0
    M6
     106.0         32  35  42  48  16  13   6  38  64  58  58  58
     102.0         48  54  58  58  16   6   3  19  45  45  45  42
      98.0         29  32  35  38  16   6   3  26  74  67  54  54

A second trial took 70% of the M5 and M7 capacity away in the strips
(``set_global_routing_region_adjustment``, ``sensor_side_adjustment`` in ``flow/route.tcl``) to push
the nets over the sensor. It routed 137 nets through the arms on M2 instead and raised the total
wire length from 186,696 um to 267,886 um, so the setting is left unset.

The global router now reports the nets whose guides cross the sensor's center line, by layer,
over the sensor and its halo or through the arms (``flow/route.tcl``, CROSSING). The trial read 32
nets on M6 over the sensor and halo and 65 on M6, 85 on M4 and 81 on M2 through the arms. The
closing run's figures follow.

Closing pass
------------

The closing build (``make signoff`` in an empty build folder) carried the fixes above. Its top
stopped twice before routing, each time on a fault of the sensor's floorplan, and both are fixed
in ``flow/floorplan_top.tcl``:

- The halo's obstruction, now extended to whole global-routing cells, covered the VDD rails of
  the first rows above and below the sensor, which pdngen then left out. The power grid stage
  stopped on four end cells without VDD (``PSM-0069``). The rows now end where the obstruction
  does.
- Global routing then read setup at SS 1 ns short. The worst nets were not crowded; they were
  routed round a partition. A buffer that repair had placed at the channels' crossing was
  legalized into the first row of a vertical arm, and from there the horizontal channel can be
  reached only on M5 in the 2 um strips between the sensor and the partitions' corners (M1 to M4
  are obstructed and the sensor blocks M5). The router took the long way instead::

    net3341  clk leaf, buffer at (201.3, 111.2) to a flop at (256.3, 104.8)
             M3 (201.21, 111.15) (201.78, 186.39)   up the north arm, east round the NE copy
             M2 191.5 um, M3 185.8 um; 492 ps of wire at SS
    net2355  feed_data[45], buffer at (208.9, 111.8) to both east copies; 559 ps of wire

  The vertical arms' rows now end 8 um from the sensor, as the horizontal channel's do.

The top was then placed, its tree built and routed globally with no overflow. The guides cross
the sensor's center line as follows (``flow/route.tcl``, CROSSING)::

    crossing at the sensor's center line: M6     sensor    24 nets
    crossing at the sensor's center line: M7     sensor     4 nets
    crossing at the sensor's center line: M5     sensor     3 nets
    crossing at the sensor's center line: M6     arms      42 nets
    crossing at the sensor's center line: M4     arms      58 nets
    crossing at the sensor's center line: M2     arms      96 nets

Setup at SS was still -684 ps (TNS -57.6 ns) before repair and -432 ps after the repair at global
route, with the same kind of detour. Detailed routing started and was stopped in its third
iteration (3,887 and 455 violations after the first two), since the layout could not meet timing. The reset from the south pins went round the south-west
copy (net2229: from (203.5, 88.1) down to the die's south margin, west to the side channel and up,
233 um of M2 and 177 um of M3), and long nets along the channels lay on M2 (net1928: 98 um of M2
behind one BUFx6f, 529 ps). Guides per 0.57 um cell on M5 in the strips beside the sensor
(columns x 200.07 and 200.64 um west, 209.76 to 211.47 um east) read 10 to 25 through the
crossing, against about 11 tracks a cell. The 166 APB, clock, reset and scan nets all entered at
the die's center line and came down the vertical arms into those strips.

Two changes were judged at global route on this database and its placement, with 3 and 4
threads rather than the build's 10:

================================================ ========== ========== ============= ==========
run (worst setup at SS before repair)            WNS ps     TNS ns     overflow      wire um
================================================ ========== ========== ============= ==========
as built (closing build)                         -684       -57.6      0             205,991
APB, clock, reset and scan at the side channel   -1,101     not read   not read      not read
adjustment of 0.5 on M2 and 0.3 on M3 alone      none       not read   not converged not read
both                                             -271       -1.3       7 edges       167,109
================================================ ========== ========== ============= ==========

Both are now in the flow: the pins stand at the west side channel, which reaches the horizontal
channel without passing the sensor, and the top's router keeps half of M2 and 70% of M3. They
have not yet been routed in detail, and the closing build's top was routed without them.

A top with both changes was then built through the flow's own stages at the build's 10 threads,
on the closing build's partitions (outside make, in a work folder). Its global route matched the
trial (167,109 um, 7 overflowed edges) and crossed the center line with 22 nets on M6 over the
sensor and 51 on M6, 83 on M4 and 71 on M2 through the arms. The incremental global route after
the repair of slews and loads had not ended after 45 minutes, with one thread busy, when the pass closed, so its timing
after repair and its detailed routing are not known.

Second closing pass
-------------------

The top of the previous section was placed again and its tree rebuilt from the same partitions'
views (work folders outside make, 3 and 4 threads). Its first global route ran 100 passes against
overflow and still ended with 32 overflowed cells, setup read -941 ps and hold -333 ps at global
route, and the incremental route after repair did not end. Every overflowed cell but a few stood
in one column, x 211.47 to 212.04 um, y 95.8 to 108.9 um: the last global-routing cell of the
halo's obstruction on the sensor's east side. East of the sensor, the strip between the sensor
and the east copies (x 209.6 to 211.6 um) is the only way into the east half of the horizontal
channel. M1 to M4 are obstructed there, M5 and M7 run north and south, and M6 gives 21 cells of 8
tracks at the flow's 0.10 adjustment, 168 in all.

We counted the nets whose guides pass that column in a global route with two passes against
overflow (``-congestion_iterations 2``, 2,038 overflowed edges), and traced each through its
buffers to the cells it joins::

    72  feed bus, distributor to the east copies (through the west copies' pins)
    52  west copies' results and flags to the reorder buffer
    28  east copies' scan chains, to and from the scan pins at the west side channel
    16  the top's own scan chains, between reorder flops and configuration flops
    21  other (status flags, reset, clock trunk, buffers of the above)
   189  nets in all

The plan (architecture, Floorplan) counts about 130 signals through the crossing and sends
control, reset and scan round by the die's margins. The 28 partition scan nets came through it
because all scan pins stood at the west side channel, and many feeds and results came back
through the strip from repeaters that repair had placed in the vertical channel's arms (rows 24
um past the halo, at y 59 to 71 um). Three changes followed, in the floorplan and the top's
settings:

- The east copies' scan pins (``scan_in[31:16]``, ``scan_out[31:16]``) stand at the east side
  channel.
- The vertical channel has no rows near the sensor, so that repeaters stay in the horizontal
  channel.
- The top's global routing adjustment on M2 to M6 is 0 (it was 0.10), which gives the strip's
  cells their whole M6 track count. M2 and M3 keep 0.5 and 0.3.

Judged at global route on a top rebuilt with all three (4 threads), against the run with the
first two and the 0.10 adjustment::

    Total          4976951        238633            4.79%             0 /  0 /  0
    crossing at the sensor's center line: M6     sensor    39 nets

================================ ============ ============ =========== =========== ============
run                              overflow     setup before setup after hold after  incremental
================================ ============ ============ =========== =========== ============
rows 24 um, pins west, 0.10      32 cells     -941 ps      not reached not reached did not end
pins east, no arm rows, 0.10     not reached  not reached  not reached not reached stopped
pins east, no arm rows, 0.0      0            -20 ps       +31 ps      +15 ps      5 minutes
================================ ============ ============ =========== =========== ============

The second row's global route was stopped in its extra passes once the third had ended. The
top's own scan chains still cross the center 16 times, since the stitching orders a strip's flops
by height across both halves of the die. That ordering is shared with the partitions and was
left as it is. The closing build's figures follow.

The closing build's top (10 threads, flow at commit ``27f4835``) routed globally with no overflow
and 38 to 39 nets on M6 over the sensor and its halo, setup -30.6 ps at SS before repair and met
after it. Detailed routing ended with no violations after seven iterations (3,513, 349, 189, 14,
1, 1, 0). Its sign-off run::

    OPEN  drc          3 of 4 items passed, 2492 s
            fail rule/M4.W.3: 2120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF OPEN mlsd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

================================ ======================= =======================
figure                           last full run           closing build
                                 (previous layout)
================================ ======================= =======================
router violations                10                      0
lvs                              3 shorts                PASS
clock slew, TT                   93.8 ps (limit 60)      PASS
setup, SS (sign-off)             met                     +39.0 ps
hold, FF (sign-off)              met                     +7.4 ps
IR drop VDD / VSS / VDD_SENSOR   1.01 / 1.15 / 0.21%     1.03 / 1.02 / 0.39%
M6 nets over the sensor (DEF)    16 (8.6%)               20 (10.7%)
drc M4.W.3 markers               2,044 (tool row)        2,120 (tool row)
================================ ======================= =======================

The IR figures rest on the SRAM power figures for analysis and are estimates; the closing build's
are fed at the bump feed points, the previous along the whole M9 straps.

Flat timing (``scripts/flat_timing``, every level's netlist and SPEF from its sign-off run) reads
setup +14.6 ps at SS and hold -11.9 ps at FF, in func and shift alike. The three hold misses
(-11.9, -8.2, -6.9 ps) run from the distributor's ``windows_dropped`` counter, through two gates
of the top, to ``u_status_sender.status_data``. The launching flop is clocked at 319 ps and the
capturing one at 410 ps at FF, and the path takes 83 ps. The top's own sign-off, which times the
distributor through its timing view, reads +7.4 ps at worst, so the view's clock-to-output at FF
is longer than the flat path's. The distributor's FF view gives 212.7 ps from its ``clk`` pin to
``status_windows_dropped[7]`` at its smallest load, where the flat path takes 178.7 ps from the
pin (arrival 198.6 ps) to the port: the view is about 34 ps slow for hold, and the top's repair
trusted it. No repair was run for these paths in that pass.

Third closing pass
------------------

The distributor's FF view, read again in sessions of our own, gave ``status_windows_dropped[7]``
195.7 ps at its smallest load when written in a fresh session, and 212.7 ps when a
``report_checks`` had run before ``write_timing_model`` in the same session, as ``flow/views.tcl``
did. ``report_checks`` itself read 195.7 ps at that load. The level's derates do not enter the
model: it came out the same with and without ``set_timing_derate`` in the SDC. Every
clock-to-output arc of the old views was 6 to 21 ps long (mean 12.1 ps over the distributor's 187
outputs, 13.5 ps over the engine partition's 38), so the top's repair saw too much hold on every
path from a partition. Both view scripts now write the model before any other report. The top's
placement stage now also reruns when the partitions' views change, as a clean build would.

The top was rebuilt from placement on the new views (flow at ``d6507a2``), twice more from its
tree for the clock findings of ``runs/top_clock_tree.rst``, and each build was judged by a
sign-off run and flat timing::

    func fast setup 0.3597 ns 0 misses hold 0.0025 ns 0 misses unconstrained 0
    flat timing mlsd_top: worst setup 0.0218 ns (func slow), worst hold 0.0025 ns (func fast), 0 unconstrained endpoints: PASS

The worst flat hold is still a distributor ``windows_issued`` bit to ``u_status_sender.status_data``,
while the top's own sign-off read +9.3 ps at worst on the same layout. The gap that remains on
these paths was not traced further.

===================================== ================ ================ ================ ================
figure                                second pass      new views        far buffers      final
===================================== ================ ================ ================ ================
flow commit                           ``27f4835``      ``d6507a2``      ``5829f2d``      ``cc578e2``
sign-off                              OPEN (drc tool)  FAIL             void             OPEN (drc tool)
setup, SS (sign-off)                  +39.0 ps         +21.8 ps         +27.1 ps         +41.7 ps
hold, FF (sign-off)                   +7.4 ps          +9.3 ps          +2.4 ps          +1.7 ps
flat timing setup / hold              +14.6 / -11.9 ps +21.8 / +2.5 ps  not run          +23.4 / -17.1 ps
clock slew at TT                      met              63.0 ps          met              met
between-level clock means             29.4 ps          not run          53.6 ps          30.5 ps
router violations                     0                0                0                0
===================================== ================ ================ ================ ================

The new views' sign-off run also failed mutants: it read the bench while an edit to it was still
in progress in the same work tree, and its run with no mutant failed. The far-buffer build's run
was started before the engine partition's own run had finished, so its levels check found no
run of the engine partition on that GDS and its power counted the engine partitions by their
Liberty alone (34.7 mW in all); nothing else in it is affected.

The final build's sign-off run::

    OPEN  drc          3 of 4 items passed, 2036 s
            fail rule/M4.W.3: 2120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN mlsd_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its flat timing has one hold miss, in func and shift alike::

    func fast setup 0.3286 ns 0 misses hold -0.0171 ns 1 misses unconstrained 0
    shift fast setup 0.4067 ns 0 misses hold -0.0171 ns 1 misses unconstrained 0

The path runs from the ``scan_in[36]`` port, through seven hold buffers, to the scan input of
``u_core_control.u_core_reset_sync.reset_stage1``, the first flop of its chain. Its input delay
counts from the mean clock arrival, which flat timing finds at an engine partition's register
(324.8 ps at FF), while the flop is clocked at 407.6 ps: it is one of the far registers that the
top's tree moves ahead of their leaf, and in this build it also got a buffer of its own (18.9 ps).
The top's own sign-off, whose reference is one of the top's own registers (343.6 ps at FF, 18.8 ps
later than flat timing's), reads the path at +1.7 ps. Every input budget of the top thus counts
from a later edge in its own timing than in flat timing at FF, and this path had the least margin.
It was found after the run, and no repair was run for it. On the status paths the views and flat
timing still differ: ``windows_issued[22]`` to ``status_data[57]`` reads +8.5 ps in the top's own
sign-off and +0.1 ps flat.

Fourth closing pass
-------------------

Two kinds of hold path met in the top's own sign-off and read worse in flat timing. An input
port's budget counts from the mean clock arrival of the registers that the run sees. At FF that is
one of the top's own registers at 343.6 ps in the top's run and an engine partition's register at
324.8 ps in flat timing, so every input path reads 18.8 ps later in the top's own run. The second
kind starts in a partition. On the status paths the distributor's view gives 188.6 ps from its
``clk`` pin to ``status_windows_issued[22]``, where flat timing reads 181.7 ps through the same
registers and buffers::

    own  0.2022 ^ u_distributor/clk (mlsd_distributor)
         0.3908 v u_distributor/status_windows_issued[22] (mlsd_distributor)
    flat 200.8440 ^ clkbuf_pin_u_distributor2963/Y (BUFx12_ASAP7_75t_R)
         382.4930 v u_distributor/u_scheduler/_1727_/Y (INVx1_ASAP7_75t_R)

The sign-off constraints stay as they are. The top's repair now reads its own constraints with two
additions (``flow/repair_constraints_mlsd_top.tcl``, which ``flow/repair_constraints.tcl`` sources
for the top only): every input port's minimum input delay is -25 ps, and the partitions' views get
an early cell derate of 0.90 in place of 0.95, about 10 ps on their 190 ps arcs at FF. After the
tree, repair inserted 1,126 hold buffers (986 before), and 135 more at global route.

The change was first built outside make from the previous build's placement and judged with a
timing-only sign-off run and flat timing. The closing build then ran ``make signoff`` with
``SIGNOFF_RECORD=--record`` in an empty build folder of a clean clone (flow at ``79ca747``), so its
runs found no lock to compare. Its partitions came out
the same as the previous build's, and its top's tree and routed databases are byte for byte those
of the trial. Detailed routing ended with 0 violations. The sign-off run::

    PASS  slack        36 of 36 items passed, 285 s
    OPEN  drc          3 of 4 items passed, 1735 s
    figures: ... power_mw=133.9 period_ns=1 setup_slack_ns=0.006689 hold_slack_ns=0.012142 ...
    SIGNOFF OPEN mlsd_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing in the same ``make signoff`` (the trial's read the same)::

    func slow setup 0.0067 ns 0 misses hold 0.0227 ns 0 misses unconstrained 0
    func fast setup 0.3308 ns 0 misses hold 0.0053 ns 0 misses unconstrained 0
    shift slow setup 0.1812 ns 0 misses hold 0.0227 ns 0 misses unconstrained 0
    shift fast setup 0.4080 ns 0 misses hold 0.0053 ns 0 misses unconstrained 0
    flat timing mlsd_top: worst setup 0.0067 ns (func slow), worst hold 0.0053 ns (func fast), 0 unconstrained endpoints: PASS

The worst flat hold is now ``sample_data[63]`` to ``u_distributor/beat_data_q[63]`` (+5.3 ps), a
path into the distributor that the top's own run reads at +44.9 ps in a session of our own at FF.
The gap is the input reference above plus the view's hold check, which carries no derate. These
paths were not printed by earlier flat runs, which show three paths a group, so we cannot say
whether they moved. The worst setup is now a top path in the reorder buffer
(``u_reorder.hold_full[0]`` to ``u_reorder.write_data[92]``, +6.7 ps at SS in both the top's own
run and flat timing). It fans out through a buffer tree of 105 loads, and its slack moved from
above 41 ps to 6.7 ps with the placement changes that the added hold buffers brought. It was not
repaired further.

===================================== ================ ================
figure                                third pass       fourth pass
===================================== ================ ================
flow commit                           ``cc578e2``      ``79ca747``
build                                 incremental      ``make signoff``, empty folder
sign-off                              OPEN (drc tool)  OPEN (drc tool)
setup, SS (sign-off)                  +41.7 ps         +6.7 ps
hold, FF (sign-off)                   +1.7 ps          +12.1 ps
flat timing setup / hold              +23.4 / -17.1 ps +6.7 / +5.3 ps
hold buffers after the tree           986              1,126
router violations                     0                0
===================================== ================ ================
