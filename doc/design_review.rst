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
     - Release 1.0: every window starts its forward recursion from equal metrics. Release 1.1
       starts it from the predecessor's last 16 samples, which pass the window's engine on the
       feed bus (R13).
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
     - Closed in release 1.1 (open in release 1.0). Release 1.1 starts every window with a
       predecessor from a forward recursion over the predecessor's last 16 samples. Rows are read
       last row first, so the predecessor's row 3 passes the window's engine before the window's
       own rows, and the warm-up recursion runs the forward start (Release 1.1, below).
     - ``model/symbol0_study.py``, 2.55 million windows at the same point: symbol 0 3.1e-5 and
       symbol 1 3.7e-5, 0.87 and 1.03 times the mean of symbols 2 to 61 (release 1.0: 5.3e-2 and
       1.9e-2), overall 3.6e-5 against 1.2e-3. Every bench run bit-exact with the model's forward
       start at RTL and gate level (release 1.1 build, ``runs/release_1_1.rst``).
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
   * - R17
     - Release 1.1 at EP = 1: a window is eight rows of 8 samples, so "rows 3, 0, 1, 2" reads half a
       window, one start row of 8 samples is marked where 16 are needed, and the engine took the
       last flag from its third read although the distributor sends it with read ROWS-2.
     - breaks function at EP = 1
     - The rules are stated in rows of 16 samples: the last R rows are read first, the engine before
       takes the first R reads as start rows (the partition counts the unmarked second row), reads
       R to 2R-1 are the warm-up rows, and the last flag goes with read ROWS-2 at both ends.
     - ``scripts/elaborate_check.sh`` elaborates EP = 1. Not simulated: the bench runs at EP = 2.
   * - R18
     - "It holds two windows at once" no longer holds: at minimum spacing the next window's rows and
       forward start arrive from t0 + 64 while the forward recursion runs to t0 + 85, and a forward
       pass started by a row's arrival would restart one that is running.
     - breaks function if built from the old text
     - The forward recursion starts at a fixed time after the forward start (t0 + 19), not on the
       first row's arrival, and the specification states the overlap.
     - ``workload`` (windows 64 cycles apart on every engine), engine assertion that a forward pass
       starts only after the last one took sample 63.
   * - R19
     - Row 3's release time was given as 83 cycles after t0; sample 63 is read at t0 + 82 and taken
       by the recursion at t0 + 85.
     - documentation only
     - The specification gives each slot's last read and next write.
     - none needed
   * - R20
     - "The target stays with the window's SRAM until symbol 0's branch metrics are formed" was
       false in release 1.0 too: the window 16 later writes the same target register at t0 + 129,
       before symbol 0 (about t0 + 154).
     - documentation only
     - The target stays until the backward levels are loaded from it, which the RTL asserts.
     - engine assertion on the target register's pending flag
   * - R21
     - Candidate C's latency assumed the predecessor's final metrics from an equal start; exact
       metrics chain through the whole burst.
     - documentation only
     - Candidate table corrected; C stays rejected.
     - none needed
   * - R22
     - The interface specification and the review table still described the release 1.0 start:
       the rule that a window after a dropped or absent predecessor starts from equal metrics, which
       changes the LLRs at the port, was missing.
     - documentation only
     - The interface specification (Samples and LLRs, requests table) states the forward start, and
       R2 and R13 say what release 1.1 changed.
     - ``enable``, ``alarm``, ``bursts``, ``reset_phases`` (the first, last and single variants)

Release 1.1: a forward start for every window (R13)
----------------------------------------------------

Release 1.0 starts the forward recursion of every window from equal metrics (R13). Release 1.1
starts it from the predecessor's last 16 samples (specification, Window processing, Forward start).
The RTL freeze opened for this change alone, with R13 as its reason.

Candidates
    Figures per engine, from the synthesis of release 1.0 (``synth_stat.txt`` of the engine
    partition: a branch-metric unit 354 um2 with 360 flops, a recursion 255 um2, a scan flop
    0.365 um2) and from the slot table.

    .. list-table::
       :header-rows: 1
       :widths: 22 26 26 26

       * - candidate
         - latency
         - storage and logic
         - wires over the die center
       * - A. capture the predecessor's row 3 as it passes, rows read in order 0 to 3
         - the predecessor's row 3 passes up to 46 cycles after the window's first row, so the
           forward recursion waits about 66 cycles: about 244
         - six row slots instead of two (+512 flops), a start row (+128), warm-up levels (+144)
         - none
       * - B. read each window's rows in the order 3, 0, 1, 2 and capture the predecessor's first
           row read (chosen)
         - the forward recursion waits for row 0, 16 cycles after row 3, and the forward start:
           +17 cycles, 195
         - three row slots instead of two (+128 flops), a start row (+128), warm-up levels (+144);
           the distributor's read address rotates by one row
         - none; the feed bus keeps its width
       * - C. pass ``A(64)`` from engine to engine
         - the predecessor's final metrics exist 51 to 67 cycles after the window's first row, and
           each depends on the one before, so the forward recursions of a burst run one after
           another: far beyond 288
         - 36 bits a step between engines
         - a 36-bit bus between the partitions across the center in both directions
       * - D. an extra 8-bit feed lane for the start samples
         - +16 cycles
         - a start row
         - eight more feed nets past the sensor

    The forward start either takes a fourth recursion with its own branch-metric unit (about
    610 um2 an engine) or shares the warm-up recursion, which is busy 16 cycles of every 64 and
    whose loop is the forward one with the 4x4 branch metrics transposed ahead of it. B shares it:
    96 two-input multiplexers before the branch registers, outside the loop. No loop gains a stage;
    the forward recursion's start value becomes a register instead of a constant, in the load path
    beside the loop. With about 400 flops and their multiplexers an engine grows by about 200 um2,
    the partition by about 400 um2, so the partition's start utilization leaves the floorplan's 1.5
    points around 54% and its box is derived anew (floorplan, Partition sizes).

Target of the forward start
    The window's own, as for the warm-up: the start metrics are compared with the window's branch
    metrics in every later step, the window's engine holds no other target, and the first row read
    of a window carries its target, so the forward start can run as soon as that row is in.

Start cases in the bench
~~~~~~~~~~~~~~~~~~~~~~~~

Each case file holds four results for every window: with the forward start and warm-up (full), the
forward start only (last), warm-up only (first) and neither (single). The bench matches every
returned window against all four and holds it to the one that its neighbours decide. The forward
start must be used exactly when the contiguous predecessor was issued, and the warm-up exactly when
the contiguous successor was. A successor lost to a core reset allows either. Every run prints its
count of windows per result (``windows checked: full N, last N, first N, single N``) and of the
cases behind them, and fails when a case that the table gives it does not occur. The counts below
are from the release 1.1 RTL (``signoff run signoff/mlsd_top.toml --only design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - case
     - bench run
     - what the bench asserts
   * - first window of a burst
     - ``workload``, ``bursts``, ``spread``
     - Starts from equal metrics (first or single). ``bursts`` has 140 such windows.
   * - partial predecessor
     - ``bursts``
     - A window whose start ends a partial window starts from equal metrics (10 windows).
   * - dropped predecessor, its engine disabled at its slot
     - ``enable``
     - The window after a dropped one starts from equal metrics (929 windows), and the window before
       it has no warm-up (937).
   * - engine re-enabled after its predecessor's first row passed, before its own slot
     - ``enable``
     - The engine was disabled and idle, so only the start row opened its clock gate. In a
       continuous stream the four engines of one parity are disabled and re-enabled 32 times, and
       the enable lands in every other clk cycle of the 64-cycle engine period. The first window of
       each after every re-enable has its predecessor issued and is bit-exact with the forward
       start (128 windows). The run fails when the enables miss an offset or no such window
       occurs. With the start row taken out of the gate enable (``make start-mutants``, mutant
       ``gate_ignores_start_row``), 14 of these windows fail.
   * - engines forced idle by the alarm between two windows
     - ``alarm``
     - Raised in mid-burst, the last window issued has no warm-up. Cleared in mid-burst, the first
       window issued after the dropped ones starts from equal metrics.
   * - core reset in mid-burst
     - ``reset_phases``, ``resets``
     - The first window after a core reset that lost windows in flight starts from equal metrics (18
       and 61 windows). The first window after every other core reset does too (153 and 18 more).
   * - LMS commit between windows n-1 and n
     - ``lms``
     - A window whose target differs from its issued predecessor's (``targets.hex`` of the case) is
       bit-exact with the forward start formed with its own target: 165 windows (153 of case
       ``lms``, 12 of ``lms_gaps``).
   * - ``CTRL`` changed between windows n-1 and n
     - ``preset``
     - The first window with the new target follows one with the old and is bit-exact with the
       forward start formed with the new target.
   * - last window of a burst
     - ``workload``, ``bursts``, ``spread``
     - Has no warm-up (last or single).
   * - issued predecessor
     - every run
     - Full or last, bit-exact (255 windows in ``workload``).

Release 1.2: a registered write grant in the reorder buffer
-----------------------------------------------------------

On release 1.1's routed top the worst setup path ran from ``u_reorder.hold_full[0]`` through the
8-bit priority chain to the 96 bits of ``write_data`` and the write register's load, about 105
loads (-13.4 ps extracted, before the routed timing repair). The RTL freeze opened for this change
alone, with that path as its reason. The grant and the write request are now registers loaded from
the next cycle's holding set (specification, Reorder buffer), so they equal the decode that they
replace in every cycle from a core reset on, and the write order and the latency do not change.

The change was read at its limits before the build. A testbench outside the repository ran the
release 1.1 module and the changed one side by side on the same inputs and compared the outputs,
the holding flags, the grant, the write port and the completion flags in every cycle: 96 windows at
the design's engine phases, 96 windows with all eight engines in one phase, and 200,000 random
cycles with a core reset in about one cycle of 200. None differed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - All eight engines complete a beat in the same cycle (each starts windows 8 cycles after the
       one below). The holding set fills and drains one beat a cycle, and a beat waits up to eight
       cycles against the specification's one. The design's phases never do this (engine e reads
       in frame cycle 2e+1, so only e and e+4 share a phase), but no check would see it.
     - none in function; a missing check
     - An assertion in the reorder buffer that no holding register stays full and ungranted for
       two cycles in a row.
     - every top bench run on RTL
   * - R24
     - A core reset while a beat is held or between its grant and its write. The holding flags,
       the grant and the request share one synchronous reset and clear together. A held beat is
       dropped, as in release 1.1, and the window's slot is not marked complete.
     - none
     - none
     - ``resets``, ``reset_phases``; the assertions that the grant is the lowest full holding
       register and the request their OR
   * - R25
     - The priority chain now sits between the engine partitions' ``result_valid`` and
       ``result_first`` pins and the grant register, about four more logic levels on a path that
       crosses about 150 um of top wire from the die center to the reorder column.
     - timing risk
     - The path is read in the routed top. If it were short, ``beat_done`` would be registered
       first, one cycle more of latency. In release 1.2's build it meets setup by 74.5 ps at SS
       (``grant[7]``, the flow's extraction), the write request by 156.8 ps and ``write_data`` by
       313.2 ps, so nothing was changed.
     - release 1.2's routed top (Release 1.2, The top's routed timing repair)
   * - R26
     - After a scan load without a reset the nine new flops can hold a state that the decode could
       not (a grant of two bits, or a request with no full holding register), which writes one
       corrupt or spurious beat before the state corrects itself.
     - none in function; scan already needs a core reset before function, since ``hold_full`` is
       scannable
     - none
     - interface specification, Resets

Release 1.3: spare cells and the metal revision
-----------------------------------------------

The spare cells, the revision field and the metal-only change stage were read at their limits on
trial databases of every level (placed, and after the clock tree), before the release build. The
reading covered the spare flops in scan shift, the revision's tie cells through synthesis, scan
stitching, the tie split and legalization, the four-state run, equivalence of the revision with its
read data, the supply of every spare, keep-outs and utilization. It found no fault in the spares or
the field. We list what it found in the change stage, and what it checked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - Metal revision 1's change list connects the high tie's output to the bit's net, but
       synthesis leaves that output on a one-pin net of its own, so ``flow/metal_eco.tcl`` stops
       on its second line (``u_revision.g_bit[0].u_high/H is still on
       u_revision.g_bit\[0\].high``).
     - breaks the change stage
     - The change list disconnects the high tie's output first (integration notes, Metal-only
       changes, step 3).
     - ``make signoff-metal-eco``
   * - R28
     - With R27 fixed, the emptied net of the high tie is do-not-touch, and removing it stops the
       stage (ODB-0364).
     - breaks the change stage
     - The stage clears the mark of a net left with no pin before it removes it.
     - ``make signoff-metal-eco``
   * - R29
     - The change's ``[frozen]`` table listed M2 to M7 and V1 to V6 as the layers that may change,
       but sign-off reads ``layers`` as those that must stay, so every metal-only change would fail
       ``frozen``. On a copy of release 1.2's distributor with one net's wire removed, layers V1 to
       M6 failed on V1, M2, V2 and M3 while ``base_layers`` passed, and layers M7 alone passed.
     - breaks the change's sign-off
     - The table now holds the supply layers above the top's routing (V7, M8, V8, M9), and the
       integration notes say so. M1 is left out, since a new via on a cell pin lands on it (a trial
       on the distributor failed ``layer/M1`` on such landings).
     - ``make signoff-metal-eco``
   * - R30
     - The four-state run never read ``REVISION``, so an unknown revision bit would not be seen.
       Reading it after reset in a copy of the run gave 0, and 5 with the constant at 5.
     - none in function; a missing check
     - The four-state run reads 0x028 after reset.
     - ``scripts/xcheck/``
   * - R31
     - ``REVISION`` is read against ``+metal_revision`` in the ``registers`` run alone, not after a
       reset of one domain. The field has no flop, so a reset cannot reach it.
     - none
     - none
     - ``registers`` (after power-on reset and after writes of ones and zeros)

Checked without a fault, on the trial databases:

- Scan shift through chains that hold spare flops, some of them last on their chain and driving
  the scan-out buffer, passed in the distributor (1,431 flops) and at the top (28,502 flops). Half
  the spare flops hang on a clock gate's output, and every gate's test enable is ``scan_en``, so
  they shift. The worst hold into a spare's scan input was +6.2 ps (placement parasitics, FF).
- Synthesis keeps all eight revision tie cells, the scan stitch's tie clean-up keeps them, and the
  tie split ahead of the clock tree leaves them and every spare tie net (36 pins) alone. A proof on
  the top's synthesized netlist showed each bit of ``apb_prdata[3:0]`` at address 0x028 equal to its
  tie net and bits 31:4 at 0.
- Every spare and tie cell is on VDD and VSS, and none stands in a macro halo, a blockage or the
  sensor's M1 to M4 obstruction.
- Not read: equivalence, rtl, structure and gate-level simulation with spares, which need a final
  netlist (release 1.3's sign-off runs them), and coverage.

Release 1.5: the target adaptation
----------------------------------

The LMS update was rewritten (specification, Target adaptation), since the sign-sign update of one
offset set and a continuous alpha estimate locked on alpha index 0 from its reset values on alpha-1
lines with positive offsets. The new plan was reviewed against the requirements alone, and the cases
were worked through the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - From the reset values, alpha-1 lines whose offsets shift alternate levels by about half a
       level spacing in opposite directions settle on a relabelled level set: (-12, 9, 11, 10) at
       sigma 2 ends at index 3 with offsets (7, -10, -10, -9) and 46 to 49% of the symbols wrong
       (model, seeds 1 to 4). The noise-free line (4, -9, -12, -12) ends at index 0.
     - breaks function for such lines
     - The specification states the lines that a start from the reset values covers and the start
       from an estimate for the others. From any estimate within 4 LSB the model settles on the
       line's target. No rule that leaves the relabelled set was found.
     - model self-test (four presets, offsets up to 10 LSB), bench ``lms_lock``
   * - R33
     - Lines whose clean outer pair lies far past a rail: at alpha 1 with level 3 raised by 25 LSB
       the railed pair is skipped and its neighbours, sliced as that pair, pull level 3 to -8
       (23.5% of the symbols wrong against 3.7% with the line's target).
     - risks function
     - Stated in the specification with the start from an estimate.
     - none
   * - R34
     - "The LMS unit runs on the distributor's gated clock" let the offsets stop following
       ``LEVEL_OFFSET`` with every engine disabled and the LMS off, since nothing then opens the
       gate.
     - wording (the accumulators, scores and choice are on the ungated clock in the RTL)
     - The specification names the registers on the ungated clock.
     - none: no run reads ``TARGET`` with every engine disabled and the LMS off
   * - R35
     - "A commit ... is seen by windows whose first beat arrives in cycle c+1" read with the
       Latency section's arrival is one cycle early, and "up to n-2" holds at EP = 2 only.
     - wording
     - Counted from the input register, with n-1 at EP = 1.
     - model timing check of ``lms`` and ``lms_gaps``
   * - R36
     - At EP = 1 a beat holds four samples, and the offsets take about 2,000 windows to settle
       within one LSB, not 100.
     - wording
     - Both figures in the specification.
     - none at EP = 1

Checked without a fault, in the model: the alpha-1 line (6, 4, 10, 3) and each preset's line of the
self-test converge from the reset values; 199 of 200 random lines with offsets within 12 LSB settle
(the miss is R32); the score fits 8 bits; commits land in order; ``LMS_ENABLE`` low forces every
preset and restarts the gains; ``ALPHA_FIXED`` applies the preset with its own adapted offsets; the
model matches the specification in every LMS equation.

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
