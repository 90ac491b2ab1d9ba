import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# every engine, LMS off, alpha index fixed at preset 0 (1/2)
CTRL_FIXED_1_2 = 0x000002FF

# offsets (+12, -10, +20, +10), far from the reset target
OFFSETS = [12, -10, 20, 10]
LEVEL_OFFSET = 0x0A14360C


# One burst of 24 windows. The testbench starts it right after a core reset, so that the port
# takes its tail from a window start that moves across the first cycles in which it accepts beats.
def reset_target():
    random = np.random.RandomState(707)
    samples = make_cases.random_channel(24 * 64, 0.5, OFFSETS, 4.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(24)
    stimulus.idle(4)
    return stimulus.lines, CTRL_FIXED_1_2, LEVEL_OFFSET


def main():
    if make_cases.level_offset_register(OFFSETS) != LEVEL_OFFSET:
        raise AssertionError("LEVEL_OFFSET does not hold the channel offsets")
    files, stream, final = make_cases.case_files(*reset_target())
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))

    # the reset target must give other LLRs in every window, or the case could not show it
    reset = model.process(reset_target()[0], model.CTRL_RESET & ~0x100, 0)
    same = sum(int((reset.first_results.msb[n] == stream.first_results.msb[n]).all()
                   and (reset.first_results.lsb[n] == stream.first_results.lsb[n]).all())
               for n in range(len(stream.windows)))
    if same:
        raise AssertionError(f"{same} windows give the same LLRs with the reset target")
    print(f"reset_target: {len(stream.windows)} windows, TARGET {final.target_register:08x}, "
          f"ALPHA_EST {final.alpha_estimate}")


if __name__ == "__main__":
    main()
