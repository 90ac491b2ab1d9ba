import os
import sys

import numpy as np

import make_cases
import mlsd_model as model


# METRICS MODULO 512, AS IN THE RTL
def less(a, b):
    return model.to_signed(a - b, 9) < 0


def smallest_of(values):
    best = values[0]
    for value in values[1:]:
        if less(value, best):
            best = value
    return best


# The backward pass reads the forward metrics back from the stored words. Sums of three terms
# spread by at most 189, so 9-bit differences order them exactly.
def modular_detect(window, warmup, target, start=None):
    expected = model.expected_levels(target)

    def branch(y, p, c):
        return min(model.BRANCH_MAX, abs(y - int(expected[p, c])) >> 1)

    metrics = [0, 0, 0, 0]
    if start is not None:
        for y in start:
            metrics = [smallest_of([(metrics[p] + branch(y, p, c)) % 512 for p in range(4)])
                       for c in range(4)]
    words = []
    for y in window:
        lowest = 0
        for s in range(1, 4):
            if less(metrics[s], metrics[lowest]):
                lowest = s
        distances = [(metrics[s] - metrics[lowest]) % 512 for s in range(4)]
        assert max(distances) <= model.METRIC_SPREAD_MAX
        others = [distances[s] for s in range(4) if s != lowest]
        words.append((y & 0xFF) << 20 | lowest << 18 | others[0] << 12 | others[1] << 6 | others[2])
        metrics = [smallest_of([(metrics[p] + branch(y, p, c)) % 512 for p in range(4)]) for c in range(4)]

    backward = [0, 0, 0, 0]
    if warmup is not None:
        for y in reversed(warmup):
            backward = [smallest_of([(branch(y, p, c) + backward[c]) % 512 for c in range(4)])
                        for p in range(4)]

    msb = [0] * len(window)
    lsb = [0] * len(window)
    for k in reversed(range(len(window))):
        word = words[k]
        y = model.to_signed(word >> 20, 8)
        lowest = (word >> 18) & 3
        fields = iter([(word >> 12) & 63, (word >> 6) & 63, word & 63])
        forward = [0 if s == lowest else next(fields) for s in range(4)]
        by_data = []
        for d in range(4):
            totals = [(forward[p] + branch(y, p, (d - p) % 4) + backward[(d - p) % 4]) % 512
                      for p in range(4)]
            by_data.append(smallest_of(totals))
        one = smallest_of([by_data[2], by_data[3]])
        zero = smallest_of([by_data[0], by_data[1]])
        msb[k] = max(-31, min(31, model.to_signed(one - zero, 9)))
        one = smallest_of([by_data[1], by_data[2]])
        zero = smallest_of([by_data[0], by_data[3]])
        lsb[k] = max(-31, min(31, model.to_signed(one - zero, 9)))
        backward = [smallest_of([(branch(y, p, c) + backward[c]) % 512 for c in range(4)])
                    for p in range(4)]
    return msb, lsb, words


def burst(samples, count, ctrl, level_offset=0):
    random = np.random.RandomState(7)
    stimulus = model.Stimulus(samples, random)
    stimulus.windows(count)
    return model.process(stimulus.lines, ctrl, level_offset)


# CHECKS
def check_precoder():
    random = np.random.RandomState(1)
    data = random.randint(0, 4, 5000)
    for previous in range(4):
        precoded = model.precode(data, previous)
        assert (model.unprecode(precoded, previous) == data).all()
        earlier = np.concatenate(([previous], precoded[:-1]))
        assert ((precoded + earlier) % 4 == data).all()


def check_levels():
    for alpha_index in range(4):
        for low in (-32, 31):
            for high in (-32, 31):
                target = model.pack_target(alpha_index, [low, high, low, high])
                assert model.unpack_target(target) == (alpha_index, [low, high, low, high])
                for level in model.levels([low, high, low, high]):
                    assert -128 <= level <= 127
                expected = model.expected_levels(target)
                assert expected.min() >= -256 and expected.max() <= 255
    assert [model.scaled(-60, a) for a in range(4)] == [-30, -38, -45, -60]
    assert [model.scaled(-20, a) for a in range(4)] == [-10, -13, -15, -20]
    assert [model.scaled(20, a) for a in range(4)] == [10, 12, 15, 20]
    assert [model.scaled(-61, a) for a in range(4)] == [-31, -39, -47, -61]
    assert [model.scaled(61, a) for a in range(4)] == [30, 37, 45, 61]


def check_modular():
    random = np.random.RandomState(2)
    data = random.randint(0, 4, 24 * 64)
    samples = model.channel(model.precode(data), 0.625, [3, -5, 2, 7], 9.0, random)
    stream = burst(samples, 24, 0x000012FF, make_cases.level_offset_register([3, -5, 2, 7]))
    lines, ctrl, level_offset = make_cases.spread()
    spread = model.process(lines, ctrl, level_offset)

    # metrics of the middle of this case wrap
    lines, ctrl, level_offset = make_cases.bursts()
    bursts = model.process(lines, ctrl, level_offset)
    assert (bursts.results.largest["forward"] >= 1024).any()
    assert (bursts.results.largest["warm-up"] >= 512).any()
    assert (bursts.results.largest["forward start"] >= 512).any()

    cases = []
    for source in (stream, spread, bursts):
        cases += [(source, source.results, True, True), (source, source.last_results, False, True),
                  (source, source.first_results, True, False), (source, source.single_results, False, False)]
    for source, results, warm, started in cases:
        for n, window in enumerate(source.windows):
            warmup = window.warmup if warm else None
            start = window.start_samples if started else None
            msb, lsb, words = modular_detect(window.samples, warmup, window.target, start)
            assert list(results.msb[n]) == msb, n
            assert list(results.lsb[n]) == lsb, n
            assert list(results.words[n]) == words, n


def check_noise_free():
    random = np.random.RandomState(3)
    symbol_zero_errors = 0
    for alpha_index, alpha in enumerate(model.ALPHA_FRACTIONS):
        data = random.randint(0, 4, 64 * 64)
        samples = model.channel(model.precode(data), alpha, [0, 0, 0, 0], 0.0, random)
        stream = burst(samples, 64, 0x000002FF | alpha_index << 12)
        sent = data.reshape(64, 64)

        # with the forward start only the burst's first window can miss symbol 0
        for results in (stream.results, stream.last_results):
            decided = model.hard_decisions(results.msb, results.lsb)
            assert (decided[:, 1:] == sent[:, 1:]).all(), alpha_index
            assert (decided[1:, 0] == sent[1:, 0]).all(), alpha_index
            assert int(results.forward_spread) <= model.METRIC_SPREAD_MAX
        for results in (stream.first_results, stream.single_results):
            decided = model.hard_decisions(results.msb, results.lsb)
            assert (decided[:, 1:] == sent[:, 1:]).all(), alpha_index
            symbol_zero_errors += int((decided[:, 0] != sent[:, 0]).sum())
            assert int(results.forward_spread) <= model.METRIC_SPREAD_MAX
    for d, (msb, lsb) in enumerate(model.GRAY):
        assert model.hard_decisions(np.array([1 - 2 * msb]), np.array([1 - 2 * lsb]))[0] == d
    return symbol_zero_errors


def check_spread():
    lines, ctrl, level_offset = make_cases.spread()
    stream = model.process(lines, ctrl, level_offset)
    assert stream.results.forward_spread == model.METRIC_SPREAD_MAX
    words = stream.results.words
    largest = max(int(((words >> shift) & 63).max()) for shift in (12, 6, 0))
    assert largest == model.METRIC_SPREAD_MAX


def check_framer():
    random = np.random.RandomState(4)
    stimulus = model.Stimulus(np.arange(4096) % 100, random)
    stimulus.windows(2)
    stimulus.partial(3)
    stimulus.windows(1)
    stimulus.idle(1)
    stimulus.partial(5)
    stimulus.idle(2)
    stimulus.windows(1)
    stimulus.stray(2)
    stimulus.windows(2)
    stimulus.partial(7)
    stimulus.windows(1)
    stimulus.idle(3)
    stream = model.process(stimulus.lines, 0x000022FF, 0)
    starts = [window.start for window in stream.windows]
    assert starts == [0, 8, 19, 35, 45, 53, 68], starts
    assert stream.partial == 3
    warm = [window.warmup is not None for window in stream.windows]
    assert warm == [True, False, False, False, True, False, False], warm
    assert stream.windows[0].warmup == stream.windows[1].samples[:16]
    started = [window.start_samples is not None for window in stream.windows]
    assert started == [False, True, False, False, False, True, False], started
    assert stream.windows[1].start_samples == stream.windows[0].samples[48:]
    assert stream.windows[5].start_samples == stream.windows[4].samples[48:]

    # engine 1 off: window 1 dropped and window 0 loses its warm-up
    stream = model.process(stimulus.lines, 0x000022FD, 0)
    assert [window.start for window in stream.windows] == [0, 19, 35, 45, 53, 68]
    assert stream.windows[0].warmup is None
    assert stream.windows[1].start_samples is None


def check_lms_timing():
    config = model.Config(model.CTRL_RESET, 0)
    lms = model.Lms(config)
    high = [100] * 8
    quiet = [0] * 8
    targets = {}
    for cycle in range(40):
        start = cycle in (0, 7, 8, 12, 16)
        targets[cycle] = lms.step(cycle, 1, start, high if start else quiet)
        if cycle in (0, 8, 16):
            assert lms.last_taken == cycle
        if cycle in (7, 12):
            assert lms.last_taken != cycle

    # Beats 0, 1 and 2 go to presets 0, 1 and 2. Every sample is (3, 3) with e = 10, 3 and -5, large
    # only in beat 0, and moves acc(k, 3) by (2 + 1) * 8 in the first block.
    assert model.unpack_target(targets[28]) == (2, [0, 0, 0, 0])
    assert model.unpack_target(targets[29]) == (2, [0, 0, 0, -3])
    assert lms.accumulators == [[0, 0, 0, 192], [0, 0, 0, 192], [0, 0, 0, -192], [0, 0, 0, 0]]
    assert lms.scores == [8, 0, 0, 0]
    assert lms.alpha_estimate == 192

    # railed samples add to the score only
    lms = model.Lms(config)
    lms.step(0, 1, 1, [127] * 8)
    lms.drain()
    assert lms.accumulators[0] == [0, 0, 0, 0]
    assert lms.scores[0] == 8

    # disabled: forced to the registers in every cycle, taken beats discarded
    lms = model.Lms(model.Config(0x000012FF, 0x3F000105))
    target = lms.step(0, 1, 1, high)
    assert model.unpack_target(target) == (1, [5, 1, 0, -1])
    for cycle in range(1, 30):
        lms.step(cycle, 0, 0, quiet)
    assert lms.accumulators == [[5 << 6, 1 << 6, 0, -64]] * 4
    assert lms.alpha_estimate == 160


# The choice moves at the commit of the first beat of the second block, seen two windows later, and
# the gain halves per block.
def check_lms_choice():
    random = np.random.RandomState(7)
    samples = make_cases.random_channel(67 * 8, 0.5, [0, 0, 0, 0], 0.0, random)
    lms = model.Lms(model.Config(model.CTRL_RESET, 0))
    targets = []
    for n in range(67):
        cycle = 8 * n
        targets.append(lms.step(cycle, 1, 1, [int(y) for y in samples[8 * n:8 * n + 8]]))
        assert lms.blocks == min(3, (n + 1) // 64)
    lms.drain()
    assert [model.unpack_target(target)[0] for target in targets] == [2] * 66 + [0]
    assert lms.alpha_estimate == 128
    assert lms.count == 3 and lms.scores[3] == 0 and lms.scores[0] < lms.scores[1]
    assert [model.gain(blocks) for blocks in range(4)] == [8, 4, 2, 1]

    # ALPHA_FIXED applies its own preset and leaves the choice to run
    fixed = model.Lms(model.Config(0x000033FF, 0))
    for n in range(67):
        fixed.step(8 * n, 1, 1, [int(y) for y in samples[8 * n:8 * n + 8]])
    fixed.drain()
    assert fixed.alpha_estimate == 128
    assert model.unpack_target(fixed.target()) == (3, [a >> 6 for a in fixed.accumulators[3]])


def check_lms_convergence():
    lines, ctrl, level_offset = make_cases.lms()
    stream = model.process(lines, ctrl, level_offset)
    alpha_index, offsets = model.unpack_target(stream.lms.target())
    for offset, channel in zip(offsets, make_cases.LMS_OFFSETS):
        assert abs(offset - channel) <= 1, offsets
    assert stream.alpha_estimate == 160
    assert alpha_index == 1
    targets = {window.target for window in stream.windows}
    assert len(targets) > 10
    return offsets, stream.alpha_estimate


# From the reset values (preset 2, offsets 0) every preset is found with the line's offsets.
PRESET_LINES = ([6, 4, 10, 3], [2, 9, 5, 7], [5, -3, 4, -6], [0, 0, 0, 0])


def check_lms_presets():
    found = []
    for index, alpha in enumerate(model.ALPHA_FRACTIONS):
        for line, offsets in enumerate(PRESET_LINES):
            random = np.random.RandomState(10 * index + line)
            samples = make_cases.random_channel(1200 * 8, alpha, offsets, 3.0, random)
            lms = model.Lms(model.Config(model.CTRL_RESET, 0))
            for n in range(1200):
                lms.step(8 * n, 1, 1, [int(y) for y in samples[8 * n:8 * n + 8]])
            lms.drain()
            final_index, final_offsets = model.unpack_target(lms.target())
            what = f"alpha {alpha}, offsets {offsets}: index {final_index}, offsets {final_offsets}"
            assert final_index == index, what
            assert max(abs(a - b) for a, b in zip(final_offsets, offsets)) <= 1, what
            assert lms.alpha_estimate == model.ALPHA_PRESET_VALUES[index], what
            found.append(final_offsets)
    return found


def check_formats():
    msb = np.array([(-31 + k) % 63 - 31 for k in range(64)])
    lsb = np.array([(5 * k) % 63 - 31 for k in range(64)])
    beats = model.llr_beats(msb, lsb)
    for k in range(64):
        word = beats[k // 8] >> (12 * (k % 8))
        assert model.to_signed(word >> 6, 6) == msb[k]
        assert model.to_signed(word, 6) == lsb[k]
    word = model.stimulus_word(1, 1, [-1, 2, 0, 0, 0, 0, 0, -128])
    assert f"{word:017x}" == "380000000000002ff"
    assert model.target_register(model.pack_target(3, [-1, 1, -32, 31])) == 0xDF20013F


# files on disk are current, and the stimulus read back gives the same windows
def check_case_files():
    for name, arguments in make_cases.all_cases().items():
        files, stream, final = make_cases.case_files(*arguments)
        for file_name, contents in files.items():
            with open(os.path.join(make_cases.CASES, name, file_name)) as handle:
                assert handle.read().split() == contents, f"{name}/{file_name} is stale"
        lines = []
        for word in files["stimulus.hex"]:
            value = int(word, 16)
            samples = [model.to_signed(value >> (8 * i), 8) for i in range(8)]
            lines.append(((value >> 65) & 1, (value >> 64) & 1, samples))
        assert lines == arguments[0]
        assert value >> 66 == 0


def main():
    check_precoder()
    check_levels()
    check_formats()
    check_framer()
    check_lms_timing()
    check_lms_choice()
    check_modular()
    symbol_zero_errors = check_noise_free()
    check_spread()
    offsets, alpha_estimate = check_lms_convergence()
    check_lms_presets()
    check_case_files()
    print(f"noise-free symbol 0 errors without the forward start: {symbol_zero_errors} of 512 windows")
    print(f"LMS end state: offsets {offsets}, ALPHA_EST {alpha_estimate}")
    print("LMS from reset values: every preset found with offsets within 1 LSB on 16 lines")
    print("MODEL PASS")


if __name__ == "__main__":
    sys.exit(main())
