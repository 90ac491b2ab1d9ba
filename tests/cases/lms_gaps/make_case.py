import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import make_cases  # noqa: E402
import mlsd_model as model  # noqa: E402

# LMS on with the alpha index fixed at preset 1 (5/8)
CTRL_LMS_FIXED_5_8 = 0x000013FF

# level 1 adapts past +4, where its LMS level -16 or above sets bit 4
CHANNEL_OFFSETS = [2, 10, -3, 4]


# A burst that lets the offsets adapt, then single windows whose first beats come 12, 13 and 14
# cycles apart: in the cycle at whose end the window before commits its update, in the first cycle
# that sees it, and one later. A closing burst follows.
def lms_gaps():
    random = np.random.RandomState(606)
    samples = make_cases.random_channel(104 * 64, 0.625, CHANNEL_OFFSETS, 4.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(40)
    stimulus.idle(3)
    for n in range(48):
        stimulus.windows(1)
        stimulus.idle(4 + n % 3)
    stimulus.windows(16)
    stimulus.idle(4)
    return stimulus.lines, CTRL_LMS_FIXED_5_8, 0


def main():
    files, stream, final = make_cases.case_files(*lms_gaps())
    for file_name, contents in files.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in contents))
    offsets = [model.unpack_target(window.target)[1][1] for window in stream.windows]
    print(f"lms_gaps: {len(stream.windows)} windows, {stream.partial} partial, TARGET {final.target_register:08x}, "
          f"ALPHA_EST {final.alpha_estimate}, level 1 offset {offsets[0]} to {offsets[-1]}, "
          f"at +4 or more from window {next((n for n, value in enumerate(offsets) if value >= 4), None)}")


if __name__ == "__main__":
    main()
