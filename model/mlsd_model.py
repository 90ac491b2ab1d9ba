import numpy as np

# SIZES
WINDOW_SYMBOLS = 64
WARMUP_SYMBOLS = 16
BEAT_SAMPLES = 8
WINDOW_BEATS = 8
ENGINES = 8
BRANCH_MAX = 63
LLR_MAX = 31
METRIC_SPREAD_MAX = 63

# LEVELS AND ALPHA
NOMINAL_LEVELS = (-60, -20, 20, 60)
ALPHA_FRACTIONS = (0.5, 0.625, 0.75, 1.0)
ALPHA_PRESET_VALUES = (128, 160, 192, 256)
GRAY = ((0, 0), (0, 1), (1, 1), (1, 0))

# LMS
LMS_TAKE_SPACING = 8
LMS_COMMIT_DELAY = 12
ACCUMULATOR_MIN = -2048
ACCUMULATOR_MAX = 2047
CURRENT_STEP = 2
PREVIOUS_STEP = (1, 1, 1, 2)
LARGE_ERROR = 8
BLOCK_BEATS = 64
SWITCH_MARGIN = 8
CHOICE_RESET = 2
SAMPLE_RAILS = (-128, 127)


# step gain by the number of whole blocks since reset or LMS_ENABLE, 8 in the first block down to 1
def gain(blocks):
    return 8 >> blocks


# REGISTER RESET VALUES
CTRL_RESET = 0x000021FF
LEVEL_OFFSET_RESET = 0

# branch p -> c carries d = (p + c) mod 4, listed by d then p
DATA_PREVIOUS = np.array([[p for p in range(4)] for d in range(4)])
DATA_CURRENT = np.array([[(d - p) % 4 for p in range(4)] for d in range(4)])


# NUMBERS
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def scaled(value, alpha_index):
    if alpha_index == 0:
        return value >> 1
    if alpha_index == 1:
        return (value >> 1) + (value >> 3)
    if alpha_index == 2:
        return (value >> 1) + (value >> 2)
    return value


def pack_target(alpha_index, offsets):
    target = alpha_index << 24
    for b in range(4):
        target |= (offsets[b] & 0x3F) << (6 * b)
    return target


def unpack_target(target):
    offsets = [to_signed(target >> (6 * b), 6) for b in range(4)]
    return (target >> 24) & 3, offsets


def levels(offsets):
    return [NOMINAL_LEVELS[b] + offsets[b] for b in range(4)]


def expected_levels(target):
    alpha_index, offsets = unpack_target(target)
    level = levels(offsets)
    expected = np.zeros((4, 4), dtype=np.int64)
    for p in range(4):
        for c in range(4):
            expected[p, c] = level[c] + scaled(level[p], alpha_index)
    return expected


def branch_metrics(samples, expected):
    difference = np.abs(samples[:, None, None] - expected)
    return np.minimum(BRANCH_MAX, difference >> 1)


def saturate(llr):
    return np.clip(llr, -LLR_MAX, LLR_MAX)


def check_spread(values, axis, limit, what):
    spread = int((values.max(axis=axis) - values.min(axis=axis)).max(initial=0))
    if spread > limit:
        raise AssertionError(f"{what} spread {spread} over {limit}")
    return spread


# WINDOW PROCESSING
class WindowResults:
    def __init__(self, msb, lsb, words, forward_spread, largest):
        self.msb = msb
        self.lsb = lsb
        self.words = words
        self.forward_spread = forward_spread
        self.largest = largest


def stored_words(samples, forward):
    smallest = forward.argmin(axis=2)
    distances = forward - forward.min(axis=2, keepdims=True)
    if distances.max(initial=0) > METRIC_SPREAD_MAX:
        raise AssertionError("stored distance over 63")
    words = (samples & 0xFF) << 20 | smallest << 18
    for s in range(4):
        rank = s - (s > smallest)
        shift = 12 - 6 * np.maximum(rank, 0)
        words = words | np.where(s == smallest, 0, distances[:, :, s] << shift)
    return words


# Metrics are kept unwrapped here. The spread checks show that the 9-bit modulo compares of the
# RTL order every candidate set the same way, so the LLRs and stored words are identical.
def detect(windows, targets, warmups, with_warmup, starts=None, with_start=None):
    windows = np.asarray(windows, dtype=np.int64).reshape(-1, WINDOW_SYMBOLS)
    count = windows.shape[0]
    warmups = np.asarray(warmups, dtype=np.int64).reshape(count, WARMUP_SYMBOLS)
    with_warmup = np.asarray(with_warmup, dtype=bool).reshape(count)
    if starts is None:
        starts = np.zeros((count, WARMUP_SYMBOLS), dtype=np.int64)
        with_start = np.zeros(count, dtype=bool)
    starts = np.asarray(starts, dtype=np.int64).reshape(count, WARMUP_SYMBOLS)
    with_start = np.asarray(with_start, dtype=bool).reshape(count)
    expected = np.zeros((count, 4, 4), dtype=np.int64)
    for n, target in enumerate(targets):
        expected[n] = expected_levels(int(target))

    # FORWARD START
    start = np.zeros((count, 4), dtype=np.int64)
    start_largest = np.zeros(count, dtype=np.int64)
    for j in range(WARMUP_SYMBOLS):
        metrics = branch_metrics(starts[:, j], expected)
        candidates = start[:, :, None] + metrics
        check_spread(candidates, 1, 2 * BRANCH_MAX, "forward start candidate")
        start = candidates.min(axis=1)
        start_largest = np.maximum(start_largest, start.max(axis=1))
    check_spread(start, 1, METRIC_SPREAD_MAX, "forward start metric")

    # FORWARD
    forward = np.zeros((count, WINDOW_SYMBOLS + 1, 4), dtype=np.int64)
    forward[:, 0] = np.where(with_start[:, None], start, 0)
    for k in range(WINDOW_SYMBOLS):
        metrics = branch_metrics(windows[:, k], expected)
        candidates = forward[:, k, :, None] + metrics
        check_spread(candidates, 1, 2 * BRANCH_MAX, "forward candidate")
        forward[:, k + 1] = candidates.min(axis=1)
    forward_spread = check_spread(forward, 2, METRIC_SPREAD_MAX, "forward metric")
    words = stored_words(windows, forward[:, :WINDOW_SYMBOLS])

    # WARM-UP
    warm = np.zeros((count, 4), dtype=np.int64)
    warm_largest = np.zeros(count, dtype=np.int64)
    for j in reversed(range(WARMUP_SYMBOLS)):
        metrics = branch_metrics(warmups[:, j], expected)
        candidates = metrics + warm[:, None, :]
        check_spread(candidates, 2, 2 * BRANCH_MAX, "warm-up candidate")
        warm = candidates.min(axis=2)
        warm_largest = np.maximum(warm_largest, warm.max(axis=1))
    backward = np.where(with_warmup[:, None], warm, 0)

    # BACKWARD AND MAX-LOG
    msb = np.zeros((count, WINDOW_SYMBOLS), dtype=np.int64)
    lsb = np.zeros((count, WINDOW_SYMBOLS), dtype=np.int64)
    backward_largest = backward.max(axis=1)
    for k in reversed(range(WINDOW_SYMBOLS)):
        check_spread(backward, 1, METRIC_SPREAD_MAX, "backward metric")
        metrics = branch_metrics(windows[:, k], expected)
        through = metrics + backward[:, None, :]
        totals = forward[:, k, :, None] + through
        check_spread(totals.reshape(count, 16), 1, 3 * BRANCH_MAX, "branch total")
        by_data = totals[:, DATA_PREVIOUS, DATA_CURRENT].min(axis=2)
        one = np.minimum(by_data[:, 2], by_data[:, 3])
        zero = np.minimum(by_data[:, 0], by_data[:, 1])
        msb[:, k] = saturate(one - zero)
        one = np.minimum(by_data[:, 1], by_data[:, 2])
        zero = np.minimum(by_data[:, 0], by_data[:, 3])
        lsb[:, k] = saturate(one - zero)
        check_spread(through, 2, 2 * BRANCH_MAX, "backward candidate")
        backward = through.min(axis=2)
        backward_largest = np.maximum(backward_largest, backward.max(axis=1))

    # largest unwrapped metric of each window, for checking that the vectors wrap the 9-bit metrics
    largest = {
        "forward start": np.where(with_start, start_largest, 0),
        "forward": forward.max(axis=(1, 2)),
        "warm-up": np.where(with_warmup, warm_largest, 0),
        "backward": backward_largest,
    }
    return WindowResults(msb, lsb, words, forward_spread, largest)


def hard_decisions(msb, lsb):
    msb_bit = msb < 0
    lsb_bit = lsb < 0
    gray_to_data = np.array([[0, 1], [3, 2]])
    return gray_to_data[msb_bit.astype(int), lsb_bit.astype(int)]


# REGISTERS
class Config:
    def __init__(self, ctrl=CTRL_RESET, level_offset=LEVEL_OFFSET_RESET):
        self.ctrl = ctrl
        self.level_offset = level_offset
        self.engine_enable = ctrl & 0xFF
        self.lms_enable = (ctrl >> 8) & 1
        self.alpha_fixed = (ctrl >> 9) & 1
        self.alpha_preset = (ctrl >> 12) & 3
        self.offsets = [to_signed(level_offset >> (8 * b), 6) for b in range(4)]


# ALPHA_EST is always one of the preset values
def alpha_index(alpha_estimate, config):
    if config.alpha_fixed:
        return config.alpha_preset
    return ALPHA_PRESET_VALUES.index(alpha_estimate)


def target_register(target):
    index, offsets = unpack_target(target)
    value = index << 30
    for b in range(4):
        value |= (offsets[b] & 0x3F) << (8 * b)
    return value


# LMS
def sign(value):
    return (value > 0) - (value < 0)


# Returns the steps of acc(k, b) in units of the gain and the count of large errors, for a beat
# sliced under preset k and its own offsets.
def slice_beat(samples, target):
    preset, _ = unpack_target(target)
    expected = expected_levels(target)
    accumulator_step = [0, 0, 0, 0]
    score = 0
    previous = None
    for i, y in enumerate(samples):
        if i == 0:
            distance = [abs(y - int(expected[p, c])) for p in range(4) for c in range(4)]
            best = distance.index(min(distance))
            p = best // 4
            c = best % 4
        else:
            p = previous
            distance = [abs(y - int(expected[p, c])) for c in range(4)]
            c = distance.index(min(distance))
        error = y - int(expected[p, c])
        score += abs(error) >= LARGE_ERROR
        if y not in SAMPLE_RAILS:
            accumulator_step[c] += CURRENT_STEP * sign(error)
            accumulator_step[p] += PREVIOUS_STEP[preset] * sign(error)
        previous = c
    return accumulator_step, score


class Lms:
    def __init__(self, config):
        self.config = config
        self.accumulators = [[0, 0, 0, 0] for _ in range(4)]
        self.choice = CHOICE_RESET
        self.scores = [0, 0, 0, 0]
        self.count = 0
        self.blocks = 0
        self.pending = []
        self.last_taken = None

    # LMS_ENABLE low: every preset holds LEVEL_OFFSET and the choice is ALPHA_PRESET
    def force(self):
        self.accumulators = [[offset << 6 for offset in self.config.offsets] for _ in range(4)]
        self.choice = self.config.alpha_preset
        self.scores = [0, 0, 0, 0]
        self.count = 0
        self.blocks = 0
        self.pending = []

    @property
    def alpha_estimate(self):
        return ALPHA_PRESET_VALUES[self.choice]

    def preset_target(self, preset):
        return pack_target(preset, [a >> 6 for a in self.accumulators[preset]])

    def target(self):
        return self.preset_target(alpha_index(self.alpha_estimate, self.config))

    def commit(self):
        cycle, preset, first, step_gain, accumulator_step, score = self.pending.pop(0)
        for b in range(4):
            value = self.accumulators[preset][b] + step_gain * accumulator_step[b]
            self.accumulators[preset][b] = min(ACCUMULATOR_MAX, max(ACCUMULATOR_MIN, value))
        if first:
            best = self.scores.index(min(self.scores))
            if self.scores[best] + SWITCH_MARGIN <= self.scores[self.choice]:
                self.choice = best
            self.scores = [0, 0, 0, 0]
        self.scores[preset] += score

    # cycle is the cycle in which the beat is in the input register; returns the target in force
    def step(self, cycle, valid, start, samples):
        if not self.config.lms_enable:
            self.force()
        while self.pending and self.pending[0][0] < cycle:
            self.commit()
        target = self.target()
        if valid and start:
            if self.last_taken is None or cycle - self.last_taken >= LMS_TAKE_SPACING:
                self.last_taken = cycle
                if self.config.lms_enable:
                    preset = self.count % 4
                    accumulator_step, score = slice_beat(samples, self.preset_target(preset))
                    self.pending.append((cycle + LMS_COMMIT_DELAY, preset, self.count == 0,
                                         gain(self.blocks), accumulator_step, score))
                    self.count = (self.count + 1) % BLOCK_BEATS
                    if self.count == 0:
                        self.blocks = min(3, self.blocks + 1)
        return target

    def drain(self):
        while self.pending:
            self.commit()


# FRAMER
class Window:
    def __init__(self, start, target):
        self.start = start
        self.target = target
        self.samples = []
        self.issued = False
        self.warmup = None
        self.start_samples = None


def frame(lines, config):
    lms = Lms(config)
    complete = []
    partial = 0
    open_window = None
    for cycle, (valid, start, samples) in enumerate(lines):
        target = lms.step(cycle, valid, start, samples)
        if valid and start:
            if open_window is not None:
                partial += 1
            open_window = Window(cycle, target)
        elif not valid and open_window is not None:
            partial += 1
            open_window = None
        if valid and open_window is not None:
            open_window.samples.extend(samples)
            if len(open_window.samples) == WINDOW_SYMBOLS:
                complete.append(open_window)
                open_window = None
    if open_window is not None:
        partial += 1
    lms.drain()
    return complete, partial, lms


class StreamResults:
    def __init__(self, windows, partial, lms, results, last_results, first_results, single_results):
        self.windows = windows
        self.partial = partial
        self.lms = lms
        self.results = results
        self.last_results = last_results
        self.first_results = first_results
        self.single_results = single_results
        self.target_register = target_register(lms.target())
        self.alpha_estimate = lms.alpha_estimate


# q-th complete window goes to engine q mod 8. Two issued contiguous windows are predecessor and
# successor: the successor's first 16 samples are the predecessor's warm-up, and the predecessor's
# last 16 samples the successor's forward start. The last, first and single results are each
# window without its warm-up, without its forward start, and without both, for windows whose
# neighbour is dropped.
def process(lines, ctrl=CTRL_RESET, level_offset=LEVEL_OFFSET_RESET, start=True):
    config = Config(ctrl, level_offset)
    windows, partial, lms = frame(lines, config)
    for q, window in enumerate(windows):
        window.issued = bool((config.engine_enable >> (q % ENGINES)) & 1)
    for n in range(1, len(windows)):
        previous = windows[n - 1]
        window = windows[n]
        if window.issued and previous.issued and window.start == previous.start + WINDOW_BEATS:
            previous.warmup = window.samples[:WARMUP_SYMBOLS]
            window.start_samples = previous.samples[WINDOW_SYMBOLS - WARMUP_SYMBOLS:]
    issued = [window for window in windows if window.issued]
    samples = [window.samples for window in issued]
    targets = [window.target for window in issued]
    warmups = [window.warmup or [0] * WARMUP_SYMBOLS for window in issued]
    with_warmup = [window.warmup is not None for window in issued]
    starts = [window.start_samples or [0] * WARMUP_SYMBOLS for window in issued]
    with_start = [start and window.start_samples is not None for window in issued]
    none = [False] * len(issued)
    results = detect(samples, targets, warmups, with_warmup, starts, with_start)
    last_results = detect(samples, targets, warmups, none, starts, with_start)
    first_results = detect(samples, targets, warmups, with_warmup, starts, none)
    single_results = detect(samples, targets, warmups, none, starts, none)
    return StreamResults(issued, partial, lms, results, last_results, first_results, single_results)


# OUTPUT FORMATS
def symbol_word(msb, lsb):
    return (int(msb) & 0x3F) << 6 | (int(lsb) & 0x3F)


def llr_beats(msb, lsb):
    beats = []
    for j in range(WINDOW_BEATS):
        beat = 0
        for i in range(BEAT_SAMPLES):
            k = BEAT_SAMPLES * j + i
            beat |= symbol_word(msb[k], lsb[k]) << (12 * i)
        beats.append(beat)
    return beats


def stimulus_word(valid, start, samples):
    word = (int(valid) << 1 | int(start)) << 64
    for i, sample in enumerate(samples):
        word |= (int(sample) & 0xFF) << (8 * i)
    return word


# CHANNEL
def precode(data, previous=0):
    precoded = []
    for d in data:
        previous = (int(d) - previous) % 4
        precoded.append(previous)
    return np.array(precoded, dtype=np.int64)


def unprecode(precoded, previous=0):
    data = []
    for b in precoded:
        data.append((int(b) + previous) % 4)
        previous = int(b)
    return np.array(data, dtype=np.int64)


# y(k) = L(b(k)) + alpha L(b(k-1)) + noise, rounded and clipped to 8 bits
def channel(precoded, alpha, offsets, sigma, random, previous=0):
    level = np.array(levels(offsets), dtype=float)
    earlier = np.concatenate(([previous], precoded[:-1])).astype(np.int64)
    clean = level[precoded] + alpha * level[earlier]
    noise = sigma * random.standard_normal(len(precoded)) if sigma > 0 else 0.0
    return np.clip(np.rint(clean + noise), -128, 127).astype(np.int64)


class Stimulus:
    def __init__(self, samples, random):
        self.samples = samples
        self.random = random
        self.position = 0
        self.lines = []

    def beat(self, start):
        samples = self.samples[self.position:self.position + BEAT_SAMPLES]
        if len(samples) < BEAT_SAMPLES:
            raise ValueError("channel stream too short")
        self.position += BEAT_SAMPLES
        self.lines.append((1, int(start), [int(y) for y in samples]))

    def windows(self, count):
        for _ in range(count):
            self.partial(WINDOW_BEATS)

    def partial(self, beats):
        for b in range(beats):
            self.beat(b == 0)

    def stray(self, beats):
        for _ in range(beats):
            self.beat(False)

    # data on idle lines is junk that the design must ignore
    def idle(self, cycles):
        for _ in range(cycles):
            junk = self.random.randint(-128, 128, BEAT_SAMPLES)
            self.lines.append((0, 0, [int(y) for y in junk]))
