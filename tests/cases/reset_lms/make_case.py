import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# every engine, LMS on, alpha index fixed at preset 0 (1/2); LEVEL_OFFSET as in reset_target, which
# the LMS ignores after a core reset
CTRL_LMS_FIXED_1_2 = 0x000003FF
LEVEL_OFFSET = 0x0A14360C

# the LMS state after a core reset, sliced with the reset CTRL's alpha index 2
RESET_TARGET = model.pack_target(2, [0, 0, 0, 0])


# A single window, which the testbench gives the first cycle in which the port accepts beats after a
# core reset. Its first beat is the LMS's first, and its update shows in TARGET and ALPHA_EST.
def reset_lms():
    random = np.random.RandomState(808)
    samples = make_cases.random_channel(64, 0.5, [0, 0, 0, 0], 4.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(1)
    stimulus.idle(4)
    return stimulus.lines, CTRL_LMS_FIXED_1_2, LEVEL_OFFSET


def main():
    lines, ctrl, level_offset = reset_lms()
    files, stream, final = make_cases.case_files(lines, ctrl, level_offset)
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))

    # the first beat sliced with the reset target must move ALPHA_EST or TARGET otherwise
    first_beat = stream.windows[0].samples[:model.BEAT_SAMPLES]
    configured = model.slice_beat(first_beat, stream.windows[0].target)
    reset = model.slice_beat(first_beat, RESET_TARGET)
    if configured == reset:
        raise AssertionError("the reset target slices the first beat the same way")
    print(f"reset_lms: TARGET {final.target_register:08x}, ALPHA_EST {final.alpha_estimate}, "
          f"update {configured} against {reset} with the reset target")


if __name__ == "__main__":
    main()
