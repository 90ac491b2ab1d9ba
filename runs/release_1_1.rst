Release 1.1 build
=================

Release 1.1 adds the forward start of every window (design review R13). Its build is not a release
yet: the clean build stopped in the top's detailed routing, the top was then rebuilt with a fix to
its floorplan outside ``make``, and two own checks and two locked goals are missed. This record
holds what ran, what it gave and what still holds the release. Release 1.0 stays as recorded at
commit ``1b4bc36`` (``runs/release_1_0.rst``).

The build
---------

One ``make -j3 signoff SIGNOFF_RECORD=--record`` ran in an empty build folder of a clean clone at
commit ``b7e462c``, which holds the release 1.1 RTL, model, bench and floorplan. It synthesized and
built both partitions to GDS and ran ``signoff run`` on each, then built the top up to detailed
routing. Later commits change the bench (a re-enable sweep), CI's directed mutants, the four-state
run's Icarus copy and the top's floorplan, and none of them changes a partition's layout inputs.

Detailed routing of the top did not converge. It left violations in a 0.12 um gap between the west
engine copies' blocked area and the sensor's obstruction, which is rounded out to whole
global-routing cells::

    violations per iteration: 4353 608 402 49 45 45 32 32 20 20 16 16 11 11 9 9 9 9 9 9 9 8
    violation type: Metal Spacing  srcs: inst:u_engine_partition_0 net:sensor_select\[1\]
            bbox = (203.3750, 110.9550) - (203.4240, 110.9600) on Layer M5

The copy's abstract blocks M1 to M6 only up to 143.375 um of its 143.964 um width, and the routes
to the sensor's west pins run on M1 to M4 in the strip between that edge and the sensor's
obstruction. On release 1.0's die that strip was 0.81 um wide; on the wider die the obstruction,
rounded out to the global router's 0.57 um cells, left 0.12 um of it. We stopped the run after 22
iterations and tried two fixes on the clean build's partitions, each a rebuild of the top from its
synthesized netlist by the flow's own scripts at the Makefile's 10 threads, outside ``make``:

================================== ================ ===================================================
top floorplan                      M1 to M4 west of violations per iteration of detailed routing
                                   the sensor
================================== ================ ===================================================
obstruction rounded outward        0.12 um          4353 608 402 49 45 45 32 32 20 20 16 16 11 11 9 9
(clean build, ``b7e462c``)                          9 9 9 9 9 8, stopped
copies' edge strips blocked on M1  none             4577 703 465 173 162 154 143 136 135, stopped
to M6 (``17f6e60``, reverted)
obstruction rounded inward across  0.69 um          4325 496 363 2 0
the vertical channel
================================== ================ ===================================================

Blocking the strips took the routes' only M1 to M4 way to the sensor's west pins, and their
violations moved onto M5 and M6 over the halo. The floorplan now rounds the obstruction inward
across the vertical channel, which leaves 0.69 um west and 1.09 um east of it.

Results
-------

================================ ============================================= =================
item                             result                                        run
================================ ============================================= =================
engine partition sign-off        OPEN, 26 passed; only goals open              clean build
                                 (die_area_um2 13,527 against 12,500, pending);
                                 setup +28.1 ps SS, hold +4.1 ps FF, IR 0.32%,
                                 26.5 mW (estimate), 51,998 cells synthesized,
                                 53,941 placed
distributor sign-off             PASS, 27 passed; setup +7.8 ps SS, hold       clean build
                                 +11.7 ps FF, IR 0.23%, 16.7 mW (estimate)
bench (every level)              10 runs pass bit-exact, latency 195 cycles    clean build
                                 (193 to 195), 8.000 symbols a cycle
partition own checks             scan shift, SLVT (28.8%, 24.5%), utilization  partitions of the
                                 (54.7% to 57.0% in both) pass; engine clock   clean build
                                 tree 350.3 ps, skew 39.9 ps, PASS;
                                 distributor clock tree 231.3 ps PASS, skew
                                 62.3 ps against 60 ps, MISS
four-state run                   failed to compile in the clean build (Icarus  clean build, then
                                 takes one variable index into a packed        commit c7671dc
                                 array); PASS once the engine is read from a
                                 rewritten copy, as the LMS is
top                              routed with 0 violations; sign-off's timing   rebuilt top
                                 groups only: setup -14.9 ps SS (12 endpoints,
                                 -124 ps in all), hold +10.3 ps FF, 6 pins
                                 over the 320 ps slew limit (333 ps); SLVT
                                 3.8%; clock tree 641.5 ps, skew 142.9 ps,
                                 levels within 31.4 ps, partition pin slew at
                                 most 31.5 ps; scan shift of 40 chains and
                                 28,448 flops; all PASS
================================ ============================================= =================

The rebuilt top's timing run (``signoff run signoff/mlsd_top.toml --only timing`` in a clone at
``408658d``, with the build folder's partitions from the clean build and its top from the rebuild)
reads::

    fail setup/func/SS: -0.014855 ns (at least 0), u_reorder.hold_full[1]$_SDFF_PN0_/QN to u_reorder.write_data[75]$_DFFE_PP_/D; 12 of 5003 endpoints miss, by 0.1242 ns in all
    fail slew/func/SS: 6 pins over; worst _11204_/A2 0.3329 ns (at most 0.32), _14681_/A1 0.3329 ns (at most 0.32)

The setup misses are release 1.0's worst path, the reorder buffer's write arbitration (+6.7 ps
there). The lowest full holding register is found by an 8-bit add, and its grant selects 96 data
bits and the write register's load in the same cycle, so one ``hold_full`` bit reaches about 105
loads through a buffer tree. The top's other sign-off groups and the own checks that read a
routed top (flat timing, sensor timing and supply, idle power, drc markers, hand-off views) were not run on it before the
session's end.

Open before release 1.1
-----------------------

- The top's layout and sign-off from one ``make signoff`` in an empty build folder, with the
  floorplan fix in, and its setup misses in the reorder buffer's write arbitration and the six slew
  misses repaired.
- The distributor's clock skew, 62.3 ps against the specification's 60 ps (49.9 ps in release
  1.0); the scheduler's change moved its placement and tree.
- The locked outline goals of release 1.0 (engine partition 12,500 um2, die 84,600 um2), which the
  new box exceeds; they stand in ``signoff/pending``.
