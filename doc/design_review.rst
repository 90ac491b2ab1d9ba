Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in
it, and a second time later by reading the plan and the requirements. Each row is a failing case that
held for the plan, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named as ``mlsd_tb`` runs (``+test=NAME``), and each review check prints ``CHECK``
with the row's number.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two single-port banks split by beat parity, writes first: every engine's read slot meets a
       write to the bank it needs, so half the reads are refused.
     - breaks function and throughput
     - Beats written in pairs as one 128-bit row across both banks in even frame cycles, one row read
       in each odd cycle, windows on row boundaries, slot table in the specification.
     - ``workload`` (every LLR bit-exact at full rate), ``bursts`` (restarts after odd and even
       gaps), ring assertion that no bank sees a read and a write in one cycle.
   * - R2
     - Only a burst's first window started from equal forward metrics; later windows waited for
       metrics that another engine produces 55 cycles later.
     - breaks function or latency
     - Every window starts its forward recursion from equal metrics.
     - ``workload``, bit-exact on every window head.
   * - R3
     - Forward metrics stored relative to state 0 in 5 bits clip at -16 and flip LLR signs.
     - breaks soft output
     - Stored word holds the best state's index and three 6-bit distances, exact for a spread of 63.
     - ``spread`` (clean outer levels at alpha 1), engine assertion that the stored spread never
       exceeds 63.
   * - R4
     - One target per engine: the backward pass of window n would use window n+8's levels.
     - risks function
     - The target travels with the window; separate level registers for the forward and backward
       recursions, each loaded from its window's target.
     - ``preset`` (preset changed mid-burst), ``lms`` (adapting, bit-exact).
   * - R5
     - Engines disabled mid-burst: the last assigned window waits forever for a warm-up row, and the
       ring is overrun with 7 of 8 engines.
     - breaks function, idle power and latency
     - A window whose engine is not free at its slot is dropped and counted, and the window before it
       is processed as the last of its burst.
     - ``enable`` (disable at each phase, 7 of 8 engines for a long burst), ``alarm``.
   * - R6
     - The distributor's gate closes with a half-framed window, which is spliced on reopening.
     - breaks function
     - Input registers, framer, scheduler and ring on the ungated clock; the output stage counts as in
       flight until ``llr_valid`` is low.
     - ``enable`` (disable and re-enable at each of the eight window phases).
   * - R7
     - After a one-sided reset the core's configuration depends on the parity of earlier writes.
     - breaks reset behaviour
     - Alive flags with a dwell; receivers track without copying while either side is not alive; the
       whole configuration is sent once both are alive; ``apb_pready`` low until then.
     - ``resets`` (each reset alone after odd and even write counts, mid-traffic, first-cycle
       access), ``reset_phases`` (a core reset in each clk cycle of a configuration transfer); see
       Reset tests.
   * - R8
     - Three engines per partition give 12-sample beats and 192 bits of ring access a cycle.
     - breaks the accepted range
     - EP = 1 and 2 supported, EP = 3 stops elaboration with the reason.
     - Elaboration at 1 and 3 (``make elaborate-check``).
   * - R9
     - A fixed stagger of 9 cycles makes a round 72 cycles and 7.1 symbols a cycle.
     - minor
     - Slot table of 16 cycles.
     - ``workload`` prints ``FIGURE symbols_per_cycle``.
   * - R10
     - About 169 signals over the sensor on 187 M6 tracks.
     - risks top routing
     - No return tag, target on the feed's side lane, about 139 signals, at most 75% of the crossing.
     - Crossing use, ``runs/top_crossing.rst``:

       * global router's own count over the crossing (``flow/route.tcl``, CROSSING) on the
         closing build's top: 41 nets on M6 over the sensor and its halo, 21.9% of its 187 tracks
       * routed DEF of the same top, ``scripts/physical/crossing.py``: 20 nets on M6 over the
         sensor's middle, 10.7%

       Every net that passes the die center also crosses the 2 um strips beside the sensor on
       M6, the only way east or west there. The global route first overflowed the east strip with
       189 nets, 28 of them the east copies' scan chains and many others coming back from
       repeaters in the vertical channel. The east copies' scan pins now stand at the east side
       channel and the vertical channel keeps no rows (``runs/top_crossing.rst``).
   * - R11
     - One bump a rail near the centre and a stock mesh give 5 to 9% drop against 1.5%.
     - risks IR drop
     - Bump array with sources on the straps, M8/M9 mesh sized from the drop, separate
       ``VDD_SENSOR`` stack.
     - ``signoff run`` ir check at every level, static drop of the worse rail (estimates, SRAM
       power from the figures for analysis):

       * engine partition 0.32% VSS, 0.27% VDD, limit 0.5% (closing build; 0.88% VSS before the
         rows kept half a row from the SRAMs, where a rail stub over them had no via)
       * distributor 0.19% VSS, 0.24% VDD, limit 0.5% (closing build)
       * top 1.02% VSS, 1.03% VDD, 0.39% ``VDD_SENSOR``, limit 1.5%, fed at the bumps' feed points
         (closing build)

   * - R12
     - The loop budget left out the late derate and the loaded clock-to-output, and the stock adder
       map is too slow.
     - risks the recursions
     - About 790 ps for add, compare and select, a parallel-prefix compare in the RTL, an empty adder
       map for the engine.
     - Placed timing of the engine partition at SS: the worst recursion path has 216 ps of slack
       (``runs/engine_partition_placement.rst``).
   * - R13
     - Equal forward start metrics: with alpha 1/2 and noise sigma 0.25 of a level step (5 LSB),
       symbol 0 of each window is decided wrongly 5.5% of the time against 3.8e-4 for the others,
       and symbol 1 2.0% (``model/symbol0_study.py``, 20,000 windows).
     - degrades error rate
     - Open for release 1.0. A start state carried from the preceding window's last samples needs
       another 8-bit feed lane over the sensor or a fourth recursion per engine. The routed top
       carries 20 nets over the sensor's middle (10.7% of its tracks), but every net that passes
       the center also uses the strips beside the sensor, where the global route once overflowed
       (R10), so a lane needs a new global route to judge. The change alters the engine, the feed
       bus, the reference model and every bit-exact result, so it is planned after the release.
     - Measured by ``model/symbol0_study.py``; listed as open in the README.
   * - R14
     - A core reset during a configuration transfer leaves the APB side waiting for an acknowledge
       that never comes, and ``apb_pready`` stays low.
     - hangs the APB port
     - Senders abandon an outstanding transfer while the other side is not alive, and the whole
       configuration is sent once both sides are alive.
     - ``resets`` (core reset at 16 apb_clk offsets into a configuration transfer),
       ``reset_phases`` (core reset falling in each clk cycle from 16 before to 40 after the write
       that starts one).
   * - R15
     - The backward pass of window n still forms branch metrics when window n+16 loads the same
       level set.
     - breaks function when the target changes
     - Separate level registers for the backward recursion, loaded from the window's target at its
       start; the target stays with the window's SRAM until symbol 0's branch metrics are formed.
     - ``preset``, ``lms``.
   * - R16
     - A window issued at a slot before its eighth beat can turn partial while its engine runs.
     - breaks function
     - A window is issued only in its engine's first slot after all four rows are written, and the
       preceding window's warm-up row is marked only then.
     - ``bursts`` (partial windows ended at each beat position return nothing).

Reset tests
-----------

The interface specification (Resets) gives each reset's minimum length: 16 clk cycles for
``rst_n``, 4 apb_clk cycles for ``apb_rst_n`` and the longer of the two for both. Every bench run
starts with a power-on reset at exactly these lengths. In eight runs both resets fall together for
40 ns. In ``reset_phases`` (``+power_on=core_then_apb``) the core reset comes alone and the APB
reset follows it, and in ``registers`` (``+power_on=apb_then_core``) the order is reversed, so each
domain runs unreset from its start state while the other is reset.

Two runs hold the reset cases. ``resets`` takes each kind of reset (core, APB, both) 0 to 15
apb_clk cycles into a configuration transfer and into a status transfer, 96 resets at the minimum
lengths. ``reset_phases`` moves a core reset over every clk cycle of a configuration transfer (57
resets), over 18 consecutive clk cycles of a continuous burst and over 48 consecutive clk cycles of
the status snapshots, and holds a ``CTRL`` write through four APB resets. In every run the bench
checks ``apb_pready`` in each apb_clk cycle around a reset, and drives window beats through each
core reset. signoff's gatesim repeats every run on the synthesized and final netlists from three
random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - case
     - bench run
     - what the run does
     - status
   * - each reset alone at its minimum length
     - ``resets``, ``reset_phases``, power-on of ``reset_phases`` and ``registers``
     - ``rst_n`` for 16 clk cycles and ``apb_rst_n`` for 4 apb_clk cycles, 32 times each in the
       ``resets`` sweep, then the configuration is read back, ``TARGET`` checked and traffic
       compared bit-exact. 171 more core resets in ``reset_phases``, 4 more APB resets with a write
       held through them. At power-on each alone in turn in two runs.
     - covered
   * - both resets together at the minimum length
     - ``resets``, power-on of eight runs
     - Both for 40 ns, 32 times in the sweep with the same checks, and at power-on.
     - covered
   * - from a random start state
     - gatesim of every run
     - Every power-on reset is at exactly the minimum length, together or each alone, and gatesim
       starts every run from random flop and memory values. Within the sweeps the bench sets random
       engine enables, a random ``LEVEL_OFFSET`` before half of the core resets, an odd or even
       count of ``CTRL`` writes and a random wait of 4 to 30 cycles before each reset.
     - Covered by the runs. gatesim has not yet run with this bench, since it needs the netlists of
       a full build. On RTL the ten runs pass from three random starts of Verilator
       (``+verilator+rand+reset+2``, seeds 1 to 3).
   * - in mid-traffic
     - ``resets``, ``reset_phases``
     - Every reset of the sweep follows a burst of windows sent just before its transfer, LMS
       windows for half of the APB resets, so windows are in flight at most offsets. 16 more core
       resets (60 clk cycles each) fall under back-to-back ``WINDOWS`` reads. Window beats run
       through every core reset. In ``reset_phases`` a core reset falls 200 to 217 clk cycles into
       a continuous burst. Slots of consecutive engines lie 2 or 18 cycles apart, so these 18 resets
       meet every step of a window (forward, warm-up, backward, max-log) in some engine. The next
       eight windows, one per engine and all but the last with warm-up, must be bit-exact.
     - covered
   * - in each cycle of a transfer between the clocks
     - ``resets``, ``reset_phases``
     - In ``resets`` the reset falls 0 to 15 apb_clk cycles after the start of a ``CTRL`` write (a
       configuration transfer) and of a ``WINDOWS`` read while status snapshots run, its offset
       within the apb_clk cycle moving by 3 ns from one offset to the next. In ``reset_phases`` a
       core reset falls in each clk cycle from 16 before to 40 after the apb_clk edge that
       completes a ``CTRL`` write. Its fall and its release thus meet every clk cycle of the
       transfer, from the write through the core's copy (about 13 clk cycles after it) to the
       acknowledge's return (40 clk cycles after it). Status snapshots follow each other every 40
       clk cycles at the bench's clock ratio. ``reset_phases`` fixes their phase with a first core
       reset at a fixed apb_clk phase and asserts a second one 500 to 547 clk cycles after its
       release, so the second falls in each clk cycle of a snapshot's handshake. Reads that
       complete while ``rst_n`` is low must show the count from before, ``WINDOWS`` must return to
       zero, and two more windows must be counted.
     - Covered for the core reset in both transfers. The APB reset and both resets together meet
       them at 16 apb_clk offsets, with the offset within the apb_clk cycle moving by 3 ns, and
       not in each clk cycle. The bench runs the two clocks at a fixed ratio and phase.
   * - an access in the first cycle after each reset
     - every run, ``resets``, ``reset_phases``
     - Every run reads ``ID`` in the first apb_clk cycle after the power-on reset. After each reset
       of the ``resets`` sweep the bench reads ``CTRL`` or writes ``LEVEL_OFFSET`` in the first
       apb_clk cycle, and reads ``CTRL`` there after 56 of the 57 core resets of ``reset_phases``.
       At the sample port ``reset_phases`` starts a window in the first clk cycle after each core
       reset and sends windows through the 64 clk cycles of the core's dwell. The interface
       specification (Resets) gives the outcome, ignored and not counted, and the run checks that
       none returns and that ``WINDOWS`` and ``DROPS`` do not count them.
     - covered
   * - no transfer accepted while in reset
     - every run, ``resets``, ``reset_phases``
     - ``apb_pready`` must be low from the third apb_clk edge of ``apb_rst_n`` and the fourth of
       ``rst_n`` until 10 apb_clk cycles and 64 clk cycles after the release, checked in every
       apb_clk cycle of every run. ``reset_phases`` holds a ``CTRL`` write through APB resets: set
       up in the first two cycles it completes by the third edge and is undone, set up later it
       waits for ``apb_pready`` and takes effect. Window beats of random samples run through every
       core reset of ``resets`` and ``reset_phases``, and none may return or be counted. A core
       reset leaves the APB side working, and reads while ``rst_n`` is low return the count from
       before.
     - covered
