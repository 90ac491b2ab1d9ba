Arkose-MLSD interface
=====================

This is what is seen at the ports and registers of ``mlsd_top`` built with ``ENGINES_PER_PARTITION`` = 2
(specification, Sizing parameter).
The processing behind it is in the specification (``doc/specification.rst``). At
``ENGINES_PER_PARTITION`` = 1, ``sample_data`` is 32 bits and ``llr_data`` 48, a window is 16 beats
of four samples, the engines are 0 to 3, and ``ENGINE_ENABLE`` bits 7:4 and ``STATUS`` bits 15:12
are reserved (``CTRL`` resets to 0x210F).

Ports
-----

=========================== ===== ====== ========== =====================================================
port                        dir   width  clock      meaning
=========================== ===== ====== ========== =====================================================
``clk``                     in    1                 core clock, 1.0 GHz
``rst_n``                   in    1                 core reset, active low
``sample_data``             in    64     clk        eight samples, sample 0 (earliest) in bits 7:0
``sample_valid``            in    1      clk        a beat is on ``sample_data``; no backpressure
``sample_window_start``     in    1      clk        the beat is the first of a window
``llr_data``                out   96     clk        eight symbols, symbol i in bits 12i+11:12i, MSB LLR in the
                                                    upper 6 bits of each symbol, LSB LLR in the lower 6
``llr_valid``               out   1      clk        a beat is on ``llr_data``
``apb_clk``                 in    1                 APB and sensor clock, 100 MHz
``apb_rst_n``               in    1                 APB reset, active low
``apb_paddr``               in    12     apb_clk    byte address; bits 1:0 are ignored
``apb_psel``                in    1      apb_clk
``apb_penable``             in    1      apb_clk
``apb_pwrite``              in    1      apb_clk
``apb_pwdata``              in    32     apb_clk
``apb_prdata``              out   32     apb_clk
``apb_pready``              out   1      apb_clk
``apb_pslverr``             out   1      apb_clk    unmapped address
``scan_en``                 in    1                 scan shift enable, 0 in functional use
``scan_in``                 in    40                scan chain inputs
``scan_out``                out   40                scan chain outputs
=========================== ===== ====== ========== =====================================================

In scan shift the tester drives ``scan_in`` and samples ``scan_out`` with 2.0 ns budgets each way
against the 10 ns shift clock.

Samples and LLRs
----------------

A window is eight valid beats in consecutive cycles, the first with ``sample_window_start``. Windows
of a burst follow each other without a gap. Every complete window that is issued to an engine returns
64 symbols as eight ``llr_data`` beats in eight consecutive cycles, in the order of the input. Partial
windows, and complete windows that find their engine disabled or forced idle at their slot, are dropped
and counted, and return nothing. The LLR of a symbol is ``cost(bit = 1) - cost(bit = 0)`` saturated to
-31..31, so a positive value favours 0. The data symbol d maps to MSB and LSB by Gray code
(0 = 00, 1 = 01, 2 = 11, 3 = 10).

The last window of a burst, and the window before a dropped window, is processed without warm-up
samples. Every other window uses the first 16 samples of its successor. Likewise the first window of
a burst, the window after a dropped or partial window and the first window after a core reset start
their forward recursion from equal metrics, and every other window starts it from the last 16
samples of its predecessor.

The sample port accepts beats only from the second clk cycle after the first configuration copy
following a core reset has landed in the core, so that the first beat meets the copied configuration.
Beats before that are ignored and not counted. The copy lands at most 70 clk and 3 apb_clk cycles
after ``rst_n`` rises, and ``apb_pready`` goes high at most 5 apb_clk cycles after it lands.

Registers
---------

Registers are 32 bits wide at word addresses. Outside a reset, every transfer completes without
wait states. ``apb_prdata`` is 0 except while ``apb_psel`` is high
with ``apb_pwrite`` low, when it shows the addressed register. Reads of unmapped addresses return 0 with
``apb_pslverr`` high, and writes there are ignored with ``apb_pslverr`` high. Writes to read-only
fields are ignored. Reserved bits read 0.

======= ================= ====== ===========================================================================
address name              access fields (reset value)
======= ================= ====== ===========================================================================
0x000   ``ID``            RO     31:0 identification, 0x4D4C5344
0x004   ``CTRL``          RW     7:0 ``ENGINE_ENABLE`` (0xFF), 8 ``LMS_ENABLE`` (1), 9 ``ALPHA_FIXED`` (0),
                                 13:12 ``ALPHA_PRESET`` (2)
0x008   ``LEVEL_OFFSET``  RW     5:0, 13:8, 21:16, 29:24: offsets of levels 0 to 3, signed (0)
0x00C   ``TARGET``        RO     5:0, 13:8, 21:16, 29:24: adapted offsets; 31:30 alpha index in use (0, 0, 0,
                                 0, 2)
0x010   ``ALPHA_EST``     RO     8:0 alpha of the preset chosen by the LMS, in units of 1/256 (192)
0x014   ``WINDOWS``       RO     31:0 windows issued to engines, modulo 2^32 (0)
0x018   ``DROPS``         RO     15:0 complete windows dropped at their slot, 31:16 partial windows, each
                                 modulo 2^16 (0)
0x01C   ``STATUS``        RO/W1C 0 ``ALARM``: latched sensor alarm, write 1 to clear (0); 1 ``IDLE``: no
                                 open or waiting window in the distributor, no engine busy and the
                                 reorder buffer empty (1);
                                 15:8 engines busy (0)
0x020   ``SENSOR_CTRL``   RW     0 ``ENABLE`` (0), 3:1 ``SELECT`` (0), 4 ``START``: write 1 to start a
                                 conversion, reads 0
0x024   ``SENSOR_DATA``   RO     9:0 ``CODE``, 16 ``DONE``, 17 ``ALARM`` as last sampled from the sensor (0)
0x028   ``REVISION``      RO     3:0 ``METAL``: metal revision of the layout (0 in the released layout)
======= ================= ====== ===========================================================================

``CTRL`` and ``LEVEL_OFFSET`` form the configuration copied into the core. A write to ``CTRL`` or
``LEVEL_OFFSET`` lands in the core at most 5 apb_clk and 8 clk cycles after it completes, and
windows whose first beat is on the sample port from the second clk cycle after that take it. The LMS
unit takes a new ``LMS_ENABLE`` one clk cycle earlier, from the first cycle after the landing.
``TARGET``, ``ALPHA_EST``, ``WINDOWS``, ``DROPS``, ``STATUS.IDLE`` and ``STATUS[15:8]`` are a status
snapshot copied from the core, at most 80 clk cycles old. A new snapshot is taken as soon as the
last one is acknowledged, about every 40 clk cycles, and lands 30 to 50 clk cycles after it is
taken, so a register shows a change in the core no sooner than 30 clk cycles after it. A snapshot is
copied whole in one apb_clk cycle, so one read never mixes two snapshots, and two reads can.

``REVISION.METAL`` is fixed by the layout and has no reset. Each bit is driven by its own tie cell,
with a tie cell of the other value placed beside it, so a metal-only change flips a bit by moving one
connection (integration notes, Metal-only changes). The first layout of a base revision reads 0.

``ENGINE_ENABLE`` bit e lets the scheduler issue windows to engine e. A disabled engine is given no
window, so its bit of ``STATUS[15:8]`` reads 0 once the windows issued to it before have returned.
While ``STATUS.ALARM`` is set, every engine is forced idle whatever ``ENGINE_ENABLE`` holds. A window
whose slot comes 2 apb_clk and 5 clk cycles or more after the sensor raises its alarm is dropped, and
one whose slot comes 5 clk cycles or more after the write of 1 that clears ``ALARM`` is issued.
``LMS_ENABLE`` lets the LMS unit adapt, and while it is low the target is ``LEVEL_OFFSET`` with the
``ALPHA_PRESET`` index. ``ALPHA_FIXED`` makes the engines use ``ALPHA_PRESET`` whatever preset the LMS
chooses, with the offsets the LMS has adapted for it.

Requests that meet
------------------

=============================================== ===========================================================
case                                            outcome
=============================================== ===========================================================
APB write while a configuration copy is in      the write completes at once; the copy in flight carries the
flight                                          old value, and one more copy follows with the new one
two writes before a copy starts                 the copy carries the last value
engine disabled during a window                 windows already issued to it finish and return their LLRs;
                                                later windows for it are dropped, the window before the
                                                first drop is processed as the last of its burst and the
                                                window after the last drop as the first of its burst
engine enabled during a window                  it takes the first window whose slot comes after the
                                                enable lands in the core
alarm during a window                           as for disabling every engine; windows in flight drain
sensor alarm and a write of 1 to ``ALARM`` in   the alarm stays set
the same cycle
status read while a snapshot lands              the read returns the old or the new snapshot, whole
window start before the eighth beat             the open window is dropped as partial, and the new one
                                                begins
=============================================== ===========================================================

Resets
------

``rst_n`` and ``apb_rst_n`` may be asserted and released at any time. Each passes through a two-flop
synchronizer of its own clock, at assertion and at release.

=================== ========================= ===================================================
reset               minimum length            what it does alone
=================== ========================= ===================================================
``rst_n``           16 clk cycles             clears the core: framer, ring pointers, scheduler,
                                              engines, reorder buffer, counters, LMS, the core
                                              copies of the configuration (to the reset values of
                                              ``CTRL`` and ``LEVEL_OFFSET``); windows in flight are
                                              lost and ``llr_valid`` is low. The APB side keeps its
                                              registers, holds ``apb_pready`` low and sends the
                                              configuration again once the core is alive
``apb_rst_n``       4 apb_clk cycles          returns every register to its reset value, clears the
                                              alarm, stops the sensor, and sends the defaults to the
                                              core once; the core keeps processing
both                the longer of the two     everything to reset values
=================== ========================= ===================================================

The minimum lengths cover the synchronizer (two cycles), the opening of every root clock gate (two
cycles) and the reset of the gated flops behind it, with margin. No port accepts a transfer while the
logic behind it is in reset: the sample port ignores beats, and ``apb_pready`` is low.

The outputs follow a reset from the third edge of their clock after it is asserted, two for the
synchronizer and one for the output register. ``llr_valid`` is low from the third clk edge of
``rst_n``. ``apb_pready`` is low from the third apb_clk edge of ``apb_rst_n``, and at the latest from the
fourth of ``rst_n``, with clk at its rated frequency, since ``rst_n`` reaches the APB side through
the core's alive flag. A transfer that completes by
that edge belongs to the time before the reset: a write is undone by an APB reset and kept through a
core reset, and a read returns the value from before. A transfer that the master holds through the
reset completes once ``apb_pready`` rises after it, and a write then takes effect.

After the release each side stays closed for its synchronizer and dwell. ``apb_pready`` stays low
for at least 10 apb_clk cycles after ``apb_rst_n`` rises and 64 clk cycles after ``rst_n`` rises, and
goes high at most 17 apb_clk and 4 clk cycles after ``apb_rst_n`` rises. After either reset, the
first status snapshot lands before ``apb_pready`` rises.
No configuration copy lands in the core in those 64 cycles, so the sample port ignores every beat
in them, including one in the first clk cycle after ``rst_n`` rises.

Sensor
------

The sensor ``tv_sensor`` is another team's macro with its own supply ``VDD_SENSOR``. The block drives
its ``enable`` and ``select`` from ``SENSOR_CTRL`` and gives ``start`` a pulse of one apb_clk cycle for
each write of 1 to ``SENSOR_CTRL.START``. It samples ``code``, ``done`` and ``alarm`` in every apb_clk
cycle. The alarm is latched in ``STATUS.ALARM`` while the sensor drives it high.
