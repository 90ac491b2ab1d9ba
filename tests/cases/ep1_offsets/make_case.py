import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# ENGINES_PER_PARTITION = 1
BEAT_SAMPLES = 4
WINDOW_BEATS = model.WINDOW_SYMBOLS // BEAT_SAMPLES

# LMS off at preset 0 and not fixed: the alpha index is 0 from the preset's estimate of 128
CTRL_LMS_OFF = 0x0000000F
NEW_OFFSETS = [10, -10, 10, -10]

SPACED_WINDOWS = 40
SPACING_IDLE = 6
GAP_WINDOWS = 72
GAP_MAX = 30


class Stimulus:
    def __init__(self, samples, random):
        self.samples = samples
        self.random = random
        self.position = 0
        self.lines = []

    def window(self):
        for b in range(WINDOW_BEATS):
            samples = self.samples[self.position:self.position + BEAT_SAMPLES]
            self.position += BEAT_SAMPLES
            self.lines.append((1, int(b == 0), [int(y) for y in samples]))

    def idle(self, cycles):
        for _ in range(cycles):
            junk = self.random.randint(-128, 128, BEAT_SAMPLES)
            self.lines.append((0, 0, [int(y) for y in junk]))


# Windows of 16 beats 22 cycles apart, so that each of the four engines takes one every 88 cycles.
# After a long pause, single windows and short bursts with gaps of 0 to 30 cycles.
def ep1_offsets():
    random = np.random.RandomState(707)
    samples = make_cases.random_channel((SPACED_WINDOWS + GAP_WINDOWS) * 64, 0.5, [0, 0, 0, 0], 6.0, random)
    stimulus = Stimulus(samples, random)
    stimulus.idle(2)
    for _ in range(SPACED_WINDOWS):
        stimulus.window()
        stimulus.idle(SPACING_IDLE)
    stimulus.idle(400)
    for _ in range(GAP_WINDOWS):
        stimulus.window()
        stimulus.idle(0 if random.rand() < 0.4 else random.randint(1, GAP_MAX + 1))
    stimulus.idle(4)
    return stimulus.lines


# Every complete window is issued, since an engine takes a window at most once every 64 cycles.
def frame(lines):
    starts = []
    windows = []
    partial = 0
    open_window = None
    for cycle, (valid, start, samples) in enumerate(lines):
        if valid and start:
            if open_window is not None:
                partial += 1
            open_window = (cycle, [])
        elif not valid and open_window is not None:
            partial += 1
            open_window = None
        if valid and open_window is not None:
            open_window[1].extend(samples)
            if len(open_window[1]) == model.WINDOW_SYMBOLS:
                starts.append(open_window[0])
                windows.append(open_window[1])
                open_window = None
    if open_window is not None:
        partial += 1
    return starts, windows, partial


def variants(starts, windows, target):
    count = len(windows)
    contiguous = [starts[n + 1] == starts[n] + WINDOW_BEATS for n in range(count - 1)] + [False]
    warmups = [windows[n + 1][:model.WARMUP_SYMBOLS] if contiguous[n] else [0] * model.WARMUP_SYMBOLS
               for n in range(count)]
    heads = [windows[n - 1][-model.WARMUP_SYMBOLS:] if n > 0 and contiguous[n - 1] else [0] * model.WARMUP_SYMBOLS
             for n in range(count)]
    with_start = [n > 0 and contiguous[n - 1] for n in range(count)]
    none = [False] * count
    targets = [target] * count
    return {
        "": model.detect(windows, targets, warmups, contiguous, heads, with_start),
        "_last": model.detect(windows, targets, warmups, none, heads, with_start),
        "_first": model.detect(windows, targets, warmups, contiguous, heads, none),
        "_single": model.detect(windows, targets, warmups, none, heads, none),
    }, sum(contiguous)


# WRITERS
def stimulus_line(valid, start, samples):
    word = (valid << 1 | start) << 32
    for i, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * i)
    return f"{word:09x}"


def llr_lines(results):
    lines = []
    for n in range(results.msb.shape[0]):
        for j in range(WINDOW_BEATS):
            beat = 0
            for i in range(BEAT_SAMPLES):
                k = BEAT_SAMPLES * j + i
                beat |= model.symbol_word(results.msb[n, k], results.lsb[n, k]) << (12 * i)
            lines.append(f"{beat:012x}")
    return lines


def main():
    lines = ep1_offsets()
    starts, windows, partial = frame(lines)
    config = model.Config(CTRL_LMS_OFF, 0)
    old_target = model.pack_target(model.alpha_index(model.ALPHA_PRESET_VALUES[config.alpha_preset], config), [0] * 4)
    new_target = model.pack_target(model.alpha_index(model.ALPHA_PRESET_VALUES[config.alpha_preset], config), NEW_OFFSETS)
    old, contiguous = variants(starts, windows, old_target)
    new, _ = variants(starts, windows, new_target)

    files = {"stimulus.hex": [stimulus_line(*line) for line in lines]}
    for suffix in old:
        files[f"expected{suffix}.hex"] = llr_lines(old[suffix])
        files[f"alt{suffix}.hex"] = llr_lines(new[suffix])
    files["targets.hex"] = [f"{old_target:07x}"] * len(windows)
    meta = [
        len(lines),
        len(windows),
        partial,
        model.target_register(new_target),
        model.ALPHA_PRESET_VALUES[config.alpha_preset],
        CTRL_LMS_OFF,
        0,
        CTRL_LMS_OFF,
        make_cases.level_offset_register(NEW_OFFSETS),
        SPACED_WINDOWS,
    ]
    files["meta.hex"] = [f"{value:08x}" for value in meta]
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))

    differing = int((old[""].msb != new[""].msb).any(axis=1).sum())
    print(f"ep1_offsets: {len(lines)} lines, {len(windows)} windows, {partial} partial, "
          f"{contiguous} with a contiguous successor, {differing} whose LLRs differ between the offsets")


if __name__ == "__main__":
    main()
