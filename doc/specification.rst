Arkose-MLSD specification
=========================

Arkose-MLSD is the soft-output sequence detector of one duobinary PAM4 lane share in an 800G optical
DSP. One instance takes eight equalized 8-bit samples a cycle at 1.0 GHz, runs a windowed max-log
BCJR over a four-state trellis in eight engines, and returns two Gray-bit LLRs for every symbol, in
input order. Fourteen instances serve a 200G lane at 106.25 GBd, and the four-lane chip has 56.

The block is built in ASAP7 from SystemVerilog. It has three levels: ``mlsd_distributor`` and
``mlsd_engine_partition`` are hardened partitions, the engine partition is placed four times, and
``mlsd_top`` holds the reorder buffer, the APB3 slave, the sensor interface and the clock and reset
control. What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``). The floorplan, power grid and port budgets are derived in
``doc/floorplan.rst``.

Sizing parameter
----------------

``ENGINES_PER_PARTITION`` (EP) sets the engines per partition. The block has ``4*EP`` engines and a
beat of ``4*EP`` samples, so the throughput is ``4*EP`` symbols a cycle. The requirement of 8 symbols
a cycle fixes EP at 2, which every figure below assumes.

EP is one value for a whole build, a constant of ``mlsd_pkg`` that the define
``MLSD_ENGINES_PER_PARTITION`` sets (2 when it is not defined). The partitions are hardened at that
value and their netlists take no parameter, so the top, the distributor and the engine partition
all read it from the package and none of them can be given another.

The synthesized sizes replace the plan's estimates. With two engines the engine partition is about
52,000 cells (about 26,000 an engine: three branch-metric units, three recursions, the forward
start, the max-log unit and the SRAM pipelines), the distributor about 11,300 (7,500 of them in the
LMS unit, which keeps four offset sets) and the top's own logic about 9,300, about 229,000 in all.
The partition boxes and the die are sized from these figures (floorplan, Partition sizes).

EP = 1 elaborates and gives half the throughput. Its forward start follows the rules below in rows
of 16 samples, and its own bench (``make bench-ep1``) runs it against the reference model. EP = 3
stops elaboration with the message
``ENGINES_PER_PARTITION=3: 12-sample beats do not divide 64-symbol windows and need 192 bits of
single-port ring access a cycle against 128``. A beat of 12 samples does not divide a window of 64
symbols, and the two 256x64 ring SRAMs give 128 bits of single-port access a cycle where 192 would be
needed.

Channel and trellis
-------------------

The transmitter precodes each data symbol d(k) in 0..3 into

    b(k) = (d(k) - b(k-1)) mod 4

and the equalized channel target is

    y(k) = L(b(k)) + alpha * L(b(k-1))

where L(b) is the level of the precoded symbol b. The trellis state is b(k-1). Every state has four
incoming branches, one from each state, and the branch from p = b(k-1) to c = b(k) carries the data
symbol d = (p + c) mod 4, so the precoder is undone inside the trellis. The data symbol maps to two
bits by Gray code:

===== ===== =====
d     MSB   LSB
===== ===== =====
0     0     0
1     0     1
2     1     1
3     1     0
===== ===== =====

Numbers
-------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity).

Samples
    8 bits signed, -128 to 127.

Levels
    ``L(b) = N(b) + offset(b)`` with nominal levels N = (-60, -20, 20, 60) and offsets of 6 bits signed
    (-32 to 31). L fits 8 bits signed.

Alpha presets
    Index 0 to 3 selects 1/2, 5/8, 3/4 or 1, computed by shift and add:
    ``scaled(v, 0) = v>>>1``, ``scaled(v, 1) = (v>>>1) + (v>>>3)``,
    ``scaled(v, 2) = (v>>>1) + (v>>>2)``, ``scaled(v, 3) = v``.

Expected levels
    ``E(p, c) = L(c) + scaled(L(p), a)`` for the 16 branches, 9 bits signed.

Branch metric
    ``BM(p, c, y) = min(63, |y - E(p, c)| >> 1)``, 6 bits unsigned.

State metrics
    Costs (smaller is more likely), 9 bits, kept modulo 512. One step spreads the metrics of the four
    states by at most 63, the branch metric range, because every state is reached from every state.
    The candidates of a compare therefore differ by at most 126, and the sign of their 9-bit
    difference orders them exactly.

LLR
    ``LLR = cost(bit = 1) - cost(bit = 0)``, saturated to -31..31 and carried in 6 bits. A positive
    LLR favours 0.

Window processing
-----------------

The engine processes one window of 64 samples ``y(0..63)`` with the window's target (alpha index a
and four offsets). When the window has a predecessor in its burst (the window before it, contiguous
and issued), it also takes the predecessor's last 16 samples ``h(0..15) = y_pred(48..63)`` as start
samples. When it has a successor in its burst, it takes the successor's first 16 samples
``t(0..15)`` as warm-up samples. The reference model computes exactly the following.

Forward start
    With a predecessor: ``V(0, s) = 0`` for every state, then for j = 0 to 15:
    ``V(j+1, c) = min over p of (V(j, p) + BM(p, c, h(j)))``, and ``A(0, s) = V(16, s)``.
    Without one (the first window of a burst, or a window whose predecessor was dropped or partial):
    ``A(0, s) = 0``. The forward start uses the window's own target, like the warm-up: its metrics
    are compared with the window's own branch metrics in every later step, and the window's engine
    holds no other target (the predecessor's belongs to another engine).

Forward recursion
    For k = 0 to 63: ``A(k+1, c) = min over p of (A(k, p) + BM(p, c, y(k)))``.

Stored forward word
    For each k the engine stores ``A(k, *)`` with the sample ``y(k)`` at address k of the window's
    64x28 SRAM. The word holds y(k) in bits 27:20, the index of the smallest metric in bits 19:18
    (the lowest index on a tie), and the three other states' distances from it in ascending state
    order in bits 17:12, 11:6 and 5:0. The distances are exact, because the spread is at most 63.
    The minimum and the subtraction sit in the write pipeline, outside the recursion loop.

Warm-up recursion
    With a successor: ``W(16, s) = 0``, then for j = 15 down to 0:
    ``W(j, p) = min over c of (BM(p, c, t(j)) + W(j+1, c))``, and ``B(64, s) = W(0, s)``.
    Without one (the last window of a burst, or a window whose successor is dropped):
    ``B(64, s) = 0``. The warm-up uses the window's own target.

Backward recursion and max-log
    For k = 63 down to 0, with ``T(p, c) = A(k, p) + BM(p, c, y(k)) + B(k+1, c)``:
    ``B(k, p) = min over c of (BM(p, c, y(k)) + B(k+1, c))``,
    ``M(d) = min of T(p, c) over the four branches with (p + c) mod 4 = d``,
    ``LLR_MSB(k) = min(M(2), M(3)) - min(M(0), M(1))`` and
    ``LLR_LSB(k) = min(M(1), M(2)) - min(M(0), M(3))``, each saturated to -31..31.
    T spreads by at most 189 over a step, under half of 512, so the sums are compared and
    subtracted modulo 512 without error.

The forward start keeps the first symbols of a window from the weaker LLRs that a start from equal
metrics gives them (design review R13).

Each step spreads the four metrics of V by at most 63, as for A, so ``A(0)`` spreads by at most 63
and its stored word is exact. The start samples are the predecessor's, the levels the window's own:
where the target changes between two windows (an LMS commit between their first beats), the start
metrics are formed with the later target.

Framing
-------

The distributor takes the sample port into its input register in every cycle. A beat is valid when
``sample_valid`` was high. A window is exactly eight valid beats in consecutive cycles from a beat with
``sample_window_start``. A burst is a run of windows with ``sample_valid`` high in every cycle.

- A window start while a window is open, before its eighth beat, ends the open window as partial.
- A cycle without a valid beat while a window is open ends it as partial.
- A valid beat without ``sample_window_start`` while no window is open is ignored.
- Partial windows are dropped and counted (``windows_partial``). They are never written to an
  engine and take no engine turn.
- Window n is contiguous with window n-1 when its first beat follows n-1's eighth beat in the next
  cycle. Only then can n-1 receive n's first samples as warm-up.

Ring and slot table
-------------------

Beats are written in pairs as one 128-bit row across the two single-port 256x64 SRAMs (even beat of
the pair in bank 0, odd beat in bank 1). A window is four rows and always starts at a row boundary. The
ring holds 64 windows (256 rows), and a window's ring slot advances at every window start, partial or
not.

A 16-cycle frame counter runs on the ungated clock from reset. Rows are written only in even cycles of
the frame. A row is written in the first even cycle after the cycle in which its odd beat is in the
input register. In odd cycle ``2e+1`` of the frame, engine e reads one row. No cycle ever asks a bank
for two accesses.

The scheduler gives complete windows to engines in turn: the q-th complete window since reset goes to
engine q mod 8, whether or not it is then issued. Let A be the cycle in which a window's fourth row is
written. The window's slot is the first cycle after A in which its engine reads. In that slot:

- If the engine is free (``config_engine_run`` for it is high) the window is issued: its rows are read
  in the slot and in the same slot of the next three frames, in the order 3, 0, 1, 2. The last row
  goes first so that it passes the successor's engine as its start row before the successor's own
  rows arrive (Start rows, below). In general the last R rows go first and the others follow in
  order, where R = 16 / (8*EP) is the number of rows in 16 samples (1 at EP = 2, 2 at EP = 1).
- Otherwise the window is dropped and counted (``windows_dropped``).

A window is issued only when all eight beats are in the ring, so a window found partial later cannot
have started. The slot of window n comes 2 or 18 cycles after the slot of window n-1 when they are
contiguous, so every successor is decided within 18 cycles of its predecessor's slot.

Warm-up rows, start rows and the last flag
    When window n is issued, is contiguous with window n-1 and n-1 was issued, n-1 is n's
    predecessor and n its successor: n's row 0 (its second row read) is also the warm-up row of
    n-1's engine, and n-1's row 3 (its first row read) is n's start row. Otherwise n-1 is the last
    window of its burst and n the first. The read before the last (the third) carries the last
    flag, which by then is always decided. At EP = 1 the reads R to 2R-1 are the warm-up rows and the
    first R reads the start rows.

Start rows
    Every engine captures the first row read of the engine before it in turn, as it passes on the
    feed bus, whether or not a window of its own follows. The first row read of window n (its row 3)
    carries ``feed_tail`` high when n has a predecessor, and the engine then starts the forward
    recursion from the captured row. n-1's first row is read 2 or 18 cycles before n's, and the
    same engine's next start row comes at least 46 cycles after n's first row, so the captured row is
    always n-1's when n uses it.

Engine turns
    An engine gets a new window at most once every 64 cycles, since eight windows of eight beats lie
    between two of its windows. An engine that is free at its slot therefore always accepts.

Feed bus
--------

The feed bus is broadcast to all four engine partitions from registers at the distributor's east edge
and is captured by registers at each partition's edge. A row read in cycle S is on the bus as two beats,
in cycles S+2 and S+3.

================ ===== =====================================================================
signal           width meaning in a beat with ``feed_valid``
================ ===== =====================================================================
``feed_valid``   1     a beat is on the bus
``feed_engine``  3     engine that reads the row (``2*partition_index + local engine``)
``feed_first``   1     first row read of the engine's window, its row 3 (both beats)
``feed_tail``    1     with ``feed_first``: the window has a predecessor, and this row is the start row
                       of engine ``feed_engine + 1`` mod 8 in either case; without it: the row is
                       also the warm-up row of engine ``feed_engine - 1`` mod 8
``feed_side``    13    first row read: target bits 12:0 in beat 0 and 25:13 in beat 1;
                       third row read, beat 0: bit 0 is the last flag; zero otherwise
``feed_data``    64    beat 0: samples 16r to 16r+7 of row r; beat 1: samples 16r+8 to 16r+15;
                       sample i of a beat in bits 8i+7:8i
================ ===== =====================================================================

The target is 26 bits: the alpha index in bits 25:24 and offset(b) in bits 6b+5:6b.

Target adaptation (LMS)
-----------------------

The LMS unit takes the first beat of every window (a valid beat with ``sample_window_start``) and
slices the samples of the beat (four at EP = 1), one a cycle, with decision feedback. A first beat
that arrives fewer than 8 cycles after the last beat taken is not taken. The slicing pipeline runs
on the distributor's gated clock. The take spacing, the accumulators, the scores, the counts and
``choice`` run on the ungated clock, so that they follow the configuration while the LMS is off and
every engine is disabled.

Each preset k (0 to 3) has its own four 12-bit signed accumulators ``acc(k, b)`` (reset 0), with
``offset(k, b) = acc(k, b) >>> 6``, and an 8-bit unsigned score ``score(k)`` (reset 0). The 2-bit
``choice`` (reset 2) is the preset that fits the line best. Taken beats are counted in blocks of 64
from reset.

The updates
    - Beat n of a block is sliced under preset k = n mod 4, with the expected levels of preset k and
      its own offsets as they stand when the beat is taken.
    - Sample 0: (p, c) is the pair with the smallest ``|y - E(p, c)|``, the lowest ``4p + c`` on a
      tie. Every later sample i: p is the decision of sample i-1, and c the smallest
      ``|y - E(p, c)|``, the lowest c on a tie.
    - For each sample, ``e = y - E(p, c)``, and ``score(k)`` gains 1 if ``|e|`` is 8 or more.
      Unless y is -128 or 127, ``acc(k, c)`` gains ``2 * g * sign(e)`` and ``acc(k, p)`` gains
      ``w * g * sign(e)``, where sign(0) = 0, w is 1 for presets 0 to 2 and 2 for preset 3, and the
      gain g is 8 in the first block, 4 in the second, 2 in the third and 1 from the fourth on.
    - The updates of a beat are summed and committed together, 12 cycles after the beat is in the
      input register, with ``acc`` clamped to -2048..2047.
    - When the committed beat is the first of a block, the scores of the block before it are compared
      first. If the lowest score (the lowest k on a tie) is at least 8 below ``score(choice)``,
      ``choice`` becomes that k. Every score is then cleared, and the beat's own count is added.
    - While ``config_lms_enable`` is low, ``acc(k, b) = config_offset(b) << 6`` for every k,
      ``choice`` is ``config_alpha_preset``, the scores and both counts are 0, in every cycle, and
      taken beats are discarded.

The alpha index is ``config_alpha_preset`` when ``config_alpha_fixed`` is high and ``choice``
otherwise. The target is that index with its own offsets, ``offset(index, b)``. The choice and the
adaptation do not depend on ``config_alpha_fixed``, which only selects the preset that is applied.
``ALPHA_EST`` reads the value of ``choice`` in units of 1/256 (128, 160, 192, 256).

We choose between the four presets rather than estimate alpha. A decision-directed alpha estimate
needs mostly correct decisions to find the sign of its step. From the reset values on an alpha-1
line with positive offsets, the decisions after a previous symbol of 2 or 3 come out one level high,
and such an estimate steps down and locks on index 0. A score only has to be lower under the right
preset than under the others. A count of large errors is as selective as their sum on the lines we
tried and keeps each score to 8 bits.

Each preset keeps its own offsets because offsets adapted under one preset absorb part of its alpha
error and would favour it. Since the choice feeds nothing back into the adaptation, no wrong choice
can hold itself. The previous-level term removes an offset bias of one to two LSB that the
current-level term alone leaves at alpha 1. Railed samples are skipped because clipping at 127 pulls
level 3 in on an alpha-1 line. The early gains let the offsets settle in about 100 windows at
EP = 2 and about 2,000 at EP = 1, where a beat holds half the samples, and the unit steps then hold
them within one LSB of the line's.

From the reset values the unit finds the preset and the offsets of lines whose offsets differ by at
most 10 LSB, as the model's self-test and the bench's ``lms_lock`` run show. Two kinds of line
defeat a start from the reset values and need a start from an estimate (``LEVEL_OFFSET`` and
``ALPHA_PRESET`` written with ``LMS_ENABLE`` low, then ``LMS_ENABLE`` raised):

- At alpha 1, offsets that shift alternate levels by about half a level spacing in opposite
  directions, such as (-12, 9, 11, 10): a relabelled level set then fits every sample but those of
  the outer levels, and preset 3's own offsets settle on it with a low score. The reference model
  settles on the line's offsets from every estimate within 4 LSB.
- Lines whose clean outer pairs lie more than about 30 LSB past a rail, for example level 3 raised
  by 20 LSB or more at alpha 1: the railed pair is skipped and its neighbours, sliced as that pair,
  pull the outer level in.

A window takes the target as it stands in the cycle in which its first beat is in the input register.
A commit made at the end of cycle c is seen by windows whose first beat is in the input register in
cycle c+1 or later. In a continuous burst, window n's target therefore holds the updates of windows
up to n-2 at EP = 2 and up to n-1 at EP = 1. The
target is carried with the window through the ring to its engine.

Engine
------

Each engine is a fixed-latency pipeline. It captures its rows from the feed bus into a three-row
buffer, the warm-up row into a warm-up buffer and the start row into a start buffer. It holds a
window in its forward and one in its backward recursion, in a ping-pong pair of 64x28 SRAMs, and
from t0 + 64 to t0 + 85, when the next window arrives at the earliest, the next window's first rows
and forward start as well.

Let t0 be the cycle in which beat 0 of a window's first row read reaches the engine. Row r of the
window reaches it in cycle t0 + 16k (beat 1 one cycle later), where k = (r + 1) mod 4 is its place in
the read order; the start row came 2 or 18 cycles before t0 and the warm-up row comes 18 or 34
cycles after it.

- Row buffer: three slots of 16 samples. Row 3 takes the slot of the window's SRAM parity (P), row
  1 the other parity slot (Q), rows 0 and 2 the third slot (Z). Sample 63 is read from slot P in
  cycle t0 + 82. The next window's row 3 takes slot Q at t0 + 64 at the earliest, after sample 31 was
  read (t0 + 50), and its row 0 takes slot Z at t0 + 80 at the earliest, after sample 47 (t0 + 66).
  Each slot is written only after its last sample has been read. At EP = 1 a slot holds two rows
  of 8 samples that arrive 8 cycles apart, so the slots follow the same times.
- Branch metric units compute the 16 branch metrics of a sample one stage ahead of each recursion.
  The warm-up, forward and backward recursions take their expected levels from three registers. The
  warm-up levels are loaded from the window's target as it arrives, the forward levels are copied
  from the warm-up levels when the forward recursion starts the window, and the backward levels are
  loaded from the target stored with the window's SRAM when the backward recursion starts it. The
  target stays with the window's SRAM until the backward levels are loaded from it. The warm-up and
  backward levels share one level stage, and a window's two loads lie 88 cycles apart. At EP = 2 an
  engine's windows arrive a multiple of 16 cycles apart, so two loads never meet. At EP = 1 a window
  that arrives 88 cycles after the engine's last one takes the stage for its target, and the last
  window's backward levels are copied from the forward levels, which hold that window's levels until
  the new window's forward pass starts 17 cycles later.
- The warm-up recursion serves both starts. From t0 + 2 it runs the forward start over the start
  row, sample 0 first, with its branch metrics oriented as the forward recursion's (the 4x4 matrix
  transposed ahead of the loop), and leaves ``V(16)`` in its metric register in cycle t0 + 21. From
  the cycle after the warm-up row is captured it runs the warm-up over that row, sample 15 first,
  and its result is held until the backward recursion starts the window. The warm-up row is
  complete at t0 + 19 at the earliest, so the warm-up takes its first sample at t0 + 20 and clears
  the metric register at the end of t0 + 22, one cycle after the forward recursion has loaded
  ``V(16)`` from it. The next window's forward start comes at t0 + 66 at the earliest, after the
  warm-up has ended.
- The forward recursion takes one step a cycle over the window and writes the stored word of each
  step. It loads ``A(0)`` in cycle t0 + 21, from the warm-up recursion's metric register when the
  window has a predecessor and 0 otherwise, and takes sample 0 in cycle t0 + 22. Every window waits
  the same, whether or not it has a predecessor.
- The backward recursion starts when the forward recursion has written the last word. It reads the
  window's SRAM from address 63 down to 0, one word a cycle, in the cycle after the matching write at
  the earliest, and it ends reading before the SRAM's next window writes its address 0. A
  single-port SRAM never sees a read and a write in one cycle.
- The max-log unit adds the three terms for the 16 branches, takes the minimum per data symbol and
  forms both LLRs. It is pipelined outside the recursion loop.

Recursion loop
    The three recursions are the 24 single-cycle loops of the block. Each next-state metric is the
    minimum of four candidates ``M(p) + BM(p, c)``. All six pairwise comparisons are formed in
    parallel from three-input sums (a carry-save stage, then a parallel-prefix sign computation in
    the RTL), and a 4:1 select follows. No normalization sits in the loop, since the metrics wrap
    modulo 512. The loop budget at SS is derived in ``doc/floorplan.rst``.

Result stream
    Each engine returns one symbol a cycle, in reverse order within its window (symbol 63 first), from
    registers: ``result_valid``, ``result_first`` (with symbol 63) and ``result_llr`` (MSB LLR in bits
    11:6, LSB LLR in bits 5:0). Every engine has the same latency from feed to result, and every
    result path has the same register stages to the reorder buffer, so windows arrive at the top in
    issue order.

Root clock gates
    Each engine has its own root clock gate at the partition's clock input. Its enable is registered on
    the ungated clock and is high while the engine is busy (from the capture of its first row to its
    last result), from the cycle before a row reaches the engine (its own rows, its warm-up row and
    its start row), and during reset. Otherwise it is low, so an engine with no window stops its
    clock whether it is enabled or not. The scheduler issues no window to a disabled engine, so the
    partition takes no ``config_engine_run``. The engine's bit of ``STATUS[15:8]`` is the same busy
    term, with the beats of its own rows, so the capture of a start row for the next window shows
    no engine busy.

    Two more root gates serve the rest of the core. The distributor's gate clocks the LMS unit and is
    open while any engine is enabled, while the distributor reads or feeds a row or the LMS unit is
    slicing, from a window start with ``config_lms_enable`` high, and during reset. The top's gate
    clocks the result capture, the reorder buffer and the output registers and is open while any
    engine is busy, while the reorder buffer holds a window, while a result is captured, and during
    reset. With every engine disabled and no window in the block, all ten gates are closed and no
    gated flop is clocked. The block's idle power rests on this.

Register clock gates
    Inside an engine the registers that hold a window's data are clocked through gates of their
    own, so that at full load they take a few clock edges in 64 instead of every one. A gate is open
    in the cycles when the engine's root gate is open and any register behind it loads, and each
    register keeps its own load. The gates take the partition's clock beside the root gate, with
    ``scan_en`` as their test enable, so that each gated group has a tree of the same depth as the
    engine's. Gated behind the root gate, at the leaves of the engine's tree, the groups would
    take a gate and a tree more, and the tree's balance would delay every other register by as
    much. In release 1.4's trials on the engine partition that gave 455 ps of mean insertion delay
    at SS at the tree stage, against the limit of 400 ps.

    ================================ ========== ==================================================
    registers behind the gate        flops      gate enable
    ================================ ========== ==================================================
    row buffer, one gate a slot      128 each   a window beat to that slot
    start and warm-up buffers        256        a start beat or a tail beat
    targets                          65         either beat of a window start
    level stage, the warm-up,        530        ``level_select``, each level load and
    forward and backward levels,                ``warmup_result_load``
    the warm-up result
    ================================ ========== ==================================================

    The flop counts are for ``ENGINES_PER_PARTITION`` = 2. Gates for each beat position and each
    level set would also drop the registers' load multiplexers, about 520 um2 of an engine
    partition's 6,852 um2, and would take its start utilization below its band.

Reorder buffer
--------------

The top writes each engine's symbols into 96-bit beats in two 128x64 two-port SRAMs (48 bits in
each), 128 beats or 16 windows. Window w of the output takes the reorder slot ``w mod 16`` in the
order in which ``result_first`` arrives. Symbol k of a window goes to beat k/8, lane k mod 8, so beat
j holds symbols 8j to 8j+7 with symbol i of the beat in bits 12i+11:12i.

Each engine completes a beat every eight cycles. Engines e and e+4 complete theirs in the same phase
of eight cycles, because their slots are eight cycles apart, so each engine has a one-beat holding
register and the write port serves one beat a cycle. The other engines' phases differ, so no beat
waits more than one cycle.

The write grant and the write request are registers. Each cycle they are loaded from the holding
set of the next cycle (the beats completing now and the full registers that were not granted), the
grant with its lowest full register. From a core reset on they therefore name the lowest full
holding register in every cycle,
as a decode of the holding flags would, and the write order and timing do not change. The select of
the 96 data bits and the load of the write register come straight from these flops.

A window is read when all eight of its beats are written, beat 0 first, one beat a cycle, and drives
``llr_data`` and ``llr_valid`` from registers at the east edge. Slots come 2 or 18 cycles apart
with an average of 8, so the output of a burst can pause only before its first windows. In steady
state ``llr_valid`` stays high and the block returns 8 symbols a cycle.

Latency
-------

Latency runs from a sample's arrival at the port to its LLR at the port, counted from the clk edge
that samples the beat at the sample port to the edge that samples its LLR beat at the LLR port. Every sample of a window has
the same latency as the window's first sample. The first beat enters the input register one cycle
after arrival, the eighth seven cycles later, and the fourth row is written one or two cycles after
that. The slot follows within 16 cycles, the first beat reaches the engine 3 cycles later, and the
engine's latency to its last result (symbol 0) follows. The forward recursion also waits 17 cycles
for the first row read (row 3) and row 0 to arrive and for the forward start to run, which adds 17
cycles to the latency. The reorder write waits at most one cycle,
the window is read once complete, and the output register adds one. The bench measures the largest
latency and prints it as ``FIGURE latency_cycles``. The limit is 288 cycles.

Clocks, resets and modes
------------------------

=========== ========= ======================================================================
clock       period    what it clocks
=========== ========= ======================================================================
``clk``     1.0 ns    the core: distributor, engines, reorder buffer, core side of the crossings
``apb_clk`` 10 ns     APB slave, register file, sensor interface and the sensor's clock pin
=========== ========= ======================================================================

The two clocks are asynchronous. In scan shift (mode ``shift``) both run at 10 ns and ``scan_en`` is
1. In mode ``func`` it is 0. Every flop is a scan flop, every clock gate's test enable is ``scan_en``,
each chain holds one clock domain and at most 1,000 flops.

Each raw reset passes through a two-flop synchronizer of its own domain. Resets are synchronous in
the logic, because ASAP7's scan flops have no asynchronous reset. While a reset is asserted, every root
clock gate of its domain is open, so gated flops see it. What each reset does and its minimum length
are in the interface specification.

Crossings
    Configuration is held in the APB domain and copied into the core by a toggle handshake with a
    two-flop synchronizer. The sender loads a transmit register and toggles its request, the data is
    stable while the toggle travels, and the receiver copies it and returns the toggle as its
    acknowledge. Status returns from the core to the APB side the same way. The sensor's alarm is
    latched in the APB domain and synchronized into the core, where it forces every engine idle.

Reset of one side
    After its reset each side stays "not alive" for a dwell (64 clk cycles on the core side, 8 apb_clk
    cycles on the APB side), and the alive flag is synchronized to the other side. While either side
    is not alive, each receiver copies nothing and sets its acknowledge to the synchronized request,
    and each sender abandons an outstanding transfer. Once both sides are alive and the acknowledge
    equals the request, the APB side sends the whole configuration. A reset therefore creates no
    handshake event, loses no configuration, and cannot leave a sender waiting for an acknowledge
    that will never come. The APB slave holds ``apb_pready`` low from any reset until the first copy
    after it is acknowledged. After a core reset the sample port opens in the second cycle after
    the first copy lands, because the distributor registers the copy once more and the LMS target
    follows it one edge later, and the first beat must meet the copy on every path that reads it.

Clock-gate enables
    The hazard rules follow the accepted answer of Quadrature decoder races and hazards: a root
    gate's enable is launched by a flop of the ungated clock of the gate's own domain, a register
    gate's enable by flops of the engine's clock and of the ungated clock of the same domain, no
    combinational path reaches either from another domain, and the ICG latches it while the clock
    is low. Every gate has a gating check in static timing.

Sensor interface
----------------

The sensor ``tv_sensor`` is clocked by ``apb_clk``. Its outputs (``code``, ``done``, ``alarm``) are
valid 150 ps to 600 ps after its clock pin, and its inputs (``enable``, ``select``, ``start``) need 200
ps of setup and 60 ps of hold. In the form of Digital Electronics II, Solution Sheet 2, with T the
10 ns period, Cs the sensor's clock pin arrival and Cf that of the interface flop:

- sensor output to flop, setup: ``max(Cs) + 0.600 + max(wire) + t_setup(flop) < min(Cf) + T``
- sensor output to flop, hold: ``max(Cf) + t_hold(flop) < min(Cs) + 0.150 + min(wire)``
- flop to sensor input, setup: ``max(Cf) + max(t_cq) + max(wire) + 0.200 < min(Cs) + T``
- flop to sensor input, hold: ``max(Cs) + 0.060 < min(Cf) + min(t_cq) + min(wire)``

The hold windows (150 ps less the flop's hold, and the flop's clock-to-output less 60 ps) bind, so the
sensor's clock pin and its interface flops sit on one branch of the apb_clk tree with their skew held
well under them.

Floorplan and power
-------------------

The outline, partition boxes, channels, sensor placement, pin sides, power grid and IR budget are
derived in ``doc/floorplan.rst``.

Clock tree targets
------------------

Every level's clock tree is held to the targets below, at SS on the final layout with its extracted
parasitics, propagated clocks and no OCV derates. The clock-tree check
(``scripts/physical/clock_tree.py``) measures them, and ``make signoff`` fails when one is missed.
Insertion is the arrival of the rising edge at a register's clock pin from the level's clock port,
and skew is the largest insertion less the smallest. A level's registers are its flops and SRAM
clock pins on gated and ungated branches alike. The top's registers leave out the partitions'
clock pins, and the sensor's clock pin, which the sensor interface check times against the
sensor's view.

================ =============================================================== ======
level            figure                                                          limit
================ =============================================================== ======
engine partition mean insertion from ``clk``                                     400 ps
engine partition skew over all registers                                         60 ps
distributor      mean insertion from ``clk``                                     300 ps
distributor      skew over all registers                                         60 ps
top              mean insertion of its ``clk`` registers                         700 ps
top              skew over its ``clk`` registers                                 150 ps
top              skew over its ``apb_clk`` registers                             100 ps
top              slew at each partition copy's ``clk`` pin                       45 ps
between levels   a partition copy's register mean against the top's ``clk`` mean 50 ps
================ =============================================================== ======

A partition copy's register mean is the arrival at the copy's ``clk`` pin in the top plus the
partition's own mean insertion. The port budgets (floorplan, Port budgets of the partitions) give
each partition 270 ps on its side of a pin and leave 430 ps for the top wire, which includes the
skew between the launching and capturing levels. We give 50 ps of it to the difference of the level
means, either way, and 380 ps to the wire, enough for the longest feed net (about 190 um of buffered
wire at SS). The insertion limits keep the trees shallow, because sign-off derates every clock path
by 5% and credits back only the part that launch and capture share.

Each partition's own SDC drives its ``clk`` port from a BUFx4, and its sign-off, hold included,
rests on that edge. A slower edge at the top moves the skew between the partition's gated and
ungated branches. With 225 ps of slew at engine partition 0's pin, a hold path inside it that has
+8.8 ps of slack in the partition's own timing has -4.0 ps in flat timing. The top therefore
delivers at most 45 ps at every partition clock pin.

RTL freeze
----------

The RTL is frozen at commit ``0bcd51b``, in which the distributor's ``distance_q`` is declared
packed so that synthesis keeps its registers' names for signoff's rtl check. Line and branch
coverage is at least 90% at every level and runs in CI. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit message.

The freeze has been opened for three changes, each alone and closed again with its last commit:

- The forward start, with design review R13 as its reason. It covers the scheduler's read order,
  the engine partition's start-row decode and the engine's start buffer, row slots, warm-up levels
  and shared warm-up recursion.
- The reorder buffer's registered write grant (Reorder buffer). Its reason is the top's worst setup
  path in release 1.1's build, ``hold_full[0]`` to ``write_data`` in the reorder buffer, 13.4 ps
  short on the extracted routed top before its timing repair (design review, Release 1.2).
- The metal revision field (interface, Registers), because a block with no revision field cannot
  tell its metal revisions apart. The field's value is the package constant ``METAL_REVISION``,
  and ``mlsd_revision`` drives each bit from a tie cell of the kit with the opposite tie cell
  beside it. A metal-only change that flips a bit carries a patch of that constant and of the
  testbench's expected value, so that the RTL, the bench and the layout agree.

The four-state Icarus run cannot compile two variable indices into a packed array, which the LMS
uses for ``distance_q`` and the engine for its row buffer (slot and sample). It reads copies of
``rtl/mlsd_lms.sv`` and ``rtl/mlsd_engine.sv`` with one-row accesses, rewritten by
``scripts/xcheck/icarus_rows.py``. A form for Icarus in the RTL itself would need a tool switch,
which signoff's design check rejects.
