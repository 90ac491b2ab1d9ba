import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# every engine, LMS on, alpha index fixed at preset 0 (1/2), so that TARGET and the windows show
# preset 0's own offsets while the choice moves only ALPHA_EST
CTRL_LMS_FIXED_1_2 = 0x000003FF
ZERO_OFFSETS = [0, 0, 0, 0]
LOW_RAIL = -128
PRESETS = 4
CHANNEL_WINDOWS = 32


# |e| of every sample of a first beat under a preset, with the previous symbol of each decision
def errors(samples, target):
    expected = model.expected_levels(target)
    result = []
    previous = None
    for i, y in enumerate(samples):
        if i == 0:
            distance = [abs(y - int(expected[p, c])) for p in range(4) for c in range(4)]
            best = distance.index(min(distance))
            p, c = best // 4, best % 4
        else:
            p = previous
            distance = [abs(y - int(expected[p, c])) for c in range(4)]
            c = distance.index(min(distance))
        result.append((p, abs(y - int(expected[p, c]))))
        previous = c
    return result


# The first block's first beats are all at the low rail, which leaves every offset at zero and gives
# every preset 8 large errors a beat. Under preset 0 each error is 38 LSB below level (0, 0), with
# bit 5 as its only bit of weight 8 or more. The scores tie, so the choice stays at 2 when the next
# block starts. A channel at alpha 1/2 follows, whose first beats move every preset's offsets, and
# windows at alpha index 0 take preset 0's alone.
def lms_fixed():
    random = np.random.RandomState(1010)
    windows = model.BLOCK_BEATS + CHANNEL_WINDOWS
    samples = make_cases.random_channel(windows * model.WINDOW_SYMBOLS, 0.5, ZERO_OFFSETS, 4.0, random)
    for position in range(model.BLOCK_BEATS):
        first = position * model.WINDOW_SYMBOLS
        samples[first:first + model.BEAT_SAMPLES] = [LOW_RAIL] * model.BEAT_SAMPLES
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(windows)
    stimulus.idle(4)
    return stimulus.lines, CTRL_LMS_FIXED_1_2, 0


def main():
    lines, ctrl, level_offset = lms_fixed()
    files, stream, final = make_cases.case_files(lines, ctrl, level_offset)
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))

    # preset 0's errors in the first block
    rail_beat = [LOW_RAIL] * model.BEAT_SAMPLES
    for p, size in errors(rail_beat, model.pack_target(0, ZERO_OFFSETS)):
        if p != 0 or size >> 3 != 0b100:
            raise AssertionError(f"preset 0 slices the rail with previous symbol {p} and |e| {size}")
    scores = [model.slice_beat(rail_beat, model.pack_target(k, ZERO_OFFSETS))[1] for k in range(PRESETS)]
    if scores != [model.BEAT_SAMPLES] * PRESETS:
        raise AssertionError(f"rail beat scores {scores}")

    # the choice holds, and would move to 0 if preset 0's errors went uncounted
    if final.alpha_estimate != model.ALPHA_PRESET_VALUES[model.CHOICE_RESET]:
        raise AssertionError(f"ALPHA_EST {final.alpha_estimate} at the end")
    if model.SWITCH_MARGIN > model.BEAT_SAMPLES * model.BLOCK_BEATS // PRESETS:
        raise AssertionError("a block of rail beats scores below the switch margin")

    # windows at alpha index 0 whose target moves after the channel's first beats
    targets = [window.target for window in stream.windows]
    if any(model.unpack_target(target)[0] != 0 for target in targets):
        raise AssertionError("a window takes an alpha index other than 0")
    if len(set(targets[model.BLOCK_BEATS:])) < 2:
        raise AssertionError("preset 0's offsets do not move in the channel windows")
    print(f"lms_fixed: {len(stream.windows)} windows, TARGET {final.target_register:08x}, "
          f"ALPHA_EST {final.alpha_estimate}, targets "
          + " ".join(f"{n}:{targets[n]:07x}" for n in range(len(targets)) if n == 0 or targets[n] != targets[n - 1]))


if __name__ == "__main__":
    main()
