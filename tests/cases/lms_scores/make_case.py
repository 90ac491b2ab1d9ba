import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# LMS on from its reset state, alpha index from the choice
CTRL_LMS = model.CTRL_RESET

# samples that the first beats are made of
HIGH_RAIL = 127
LOW_RAIL = -128
ZERO_OFFSETS = [0, 0, 0, 0]

# preset of each first beat, by its place in a block
PRESETS = 4

# choice after each block is compared, and at the end
CHOICES = (3, 2, 1)
FINAL_CHOICE = 1


# sample that lies exactly on the level of symbols (0, 0) under a preset with zero offsets
def exact_sample(preset):
    return int(model.expected_levels(model.pack_target(preset, ZERO_OFFSETS))[0, 0])


# outer level of the preset with zero offsets, and a sample on it
def outer_sample(preset):
    return int(model.expected_levels(model.pack_target(preset, ZERO_OFFSETS))[3, 3])


def constant_beat(value):
    return [value] * model.BEAT_SAMPLES


# First beats, a block of 64 at a time, such that every sample is a rail or lies on a level. The
# offsets then stay at zero and every score is a whole number of beats.
#   block 0: every sample at the high rail. Presets 0, 1 and 2 count 8 large errors a beat (37, 30
#            and 22 LSB), preset 3 none (7 LSB), so the choice moves from 2 to 3.
#   block 1: presets 0 and 1 at the high rail, preset 3 at the low rail (8 LSB), preset 2 on its
#            level, so the choice moves back to 2, provided score(2) restarted at the block start.
#   block 2: preset 2 at the high rail, preset 0 with a single 37 LSB error a beat, presets 1 and 3
#            on their levels, so the choice moves to 1.
def first_beat(block, position):
    preset = position % PRESETS
    if block == 0:
        return constant_beat(HIGH_RAIL)
    if block == 1:
        if preset in (0, 1):
            return constant_beat(HIGH_RAIL)
        if preset == 3:
            return constant_beat(LOW_RAIL)
        return constant_beat(exact_sample(preset))
    if preset == 2:
        return constant_beat(HIGH_RAIL)
    if preset == 0:
        return [HIGH_RAIL] + [outer_sample(preset)] * (model.BEAT_SAMPLES - 1)
    return constant_beat(exact_sample(preset))


# Three blocks of windows whose first beats are made as above and whose other beats come from an
# alpha 5/8 channel, then a burst of 16 channel windows whose first beat compares the third block.
def lms_scores():
    random = np.random.RandomState(909)
    windows = 3 * model.BLOCK_BEATS + 16
    samples = make_cases.random_channel(windows * model.WINDOW_SYMBOLS, 0.625, ZERO_OFFSETS, 4.0, random)
    for block in range(3):
        for position in range(model.BLOCK_BEATS):
            first = (block * model.BLOCK_BEATS + position) * model.WINDOW_SYMBOLS
            samples[first:first + model.BEAT_SAMPLES] = first_beat(block, position)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(windows)
    stimulus.idle(4)
    return stimulus.lines, CTRL_LMS, 0


def main():
    lines, ctrl, level_offset = lms_scores()
    files, stream, final = make_cases.case_files(lines, ctrl, level_offset)
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))

    # the choice that each block leaves, read from the targets of the next block's windows
    indices = [model.unpack_target(window.target)[0] for window in stream.windows]
    for block, choice in enumerate(CHOICES):
        later = indices[(block + 1) * model.BLOCK_BEATS + 2:(block + 2) * model.BLOCK_BEATS]
        if not later or set(later) != {choice}:
            raise AssertionError(f"block {block} leaves alpha indices {sorted(set(later))}, not {choice}")
    if model.ALPHA_PRESET_VALUES.index(final.alpha_estimate) != FINAL_CHOICE:
        raise AssertionError(f"ALPHA_EST {final.alpha_estimate} at the end")
    print(f"lms_scores: {len(stream.windows)} windows, TARGET {final.target_register:08x}, "
          f"ALPHA_EST {final.alpha_estimate}, alpha index by window {indices[0]} "
          + " ".join(f"{n}:{indices[n]}" for n in range(1, len(indices)) if indices[n] != indices[n - 1]))


if __name__ == "__main__":
    main()
