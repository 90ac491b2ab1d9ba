import os

import numpy as np

import mlsd_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CTRL_FIXED_3_4 = 0x000022FF
CTRL_FIXED_1 = 0x000032FF
CTRL_FIXED_1_2 = 0x000002FF


def level_offset_register(offsets):
    value = 0
    for b in range(4):
        value |= (offsets[b] & 0x3F) << (8 * b)
    return value


def random_channel(symbols, alpha, offsets, sigma, random):
    data = random.randint(0, 4, symbols)
    precoded = model.precode(data)
    return model.channel(precoded, alpha, offsets, sigma, random)


# CASES
def workload():
    random = np.random.RandomState(101)
    samples = random_channel(256 * 64, 0.75, [0, 0, 0, 0], 6.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(256)
    stimulus.idle(4)
    return stimulus.lines, CTRL_FIXED_3_4, 0


# each step is (kind, count); partial windows end by the following gap or window start
BURSTS_PLAN = [
    ("idle", 2),
    ("windows", 3), ("idle", 1),
    ("windows", 1), ("idle", 2),
    ("windows", 5), ("partial", 3), ("idle", 4),
    ("windows", 2), ("partial", 5), ("windows", 4), ("idle", 7),
    ("partial", 1), ("idle", 3),
    ("windows", 4), ("stray", 2), ("idle", 16),
    ("windows", 1), ("stray", 1), ("windows", 3), ("idle", 1),
    ("partial", 7), ("windows", 2), ("idle", 2),
    ("windows", 5), ("idle", 3),
    ("stray", 3), ("idle", 1),
    ("partial", 2), ("partial", 4), ("windows", 3), ("idle", 16),
    ("windows", 4), ("partial", 6), ("idle", 1),
    ("windows", 5), ("idle", 4),
    ("windows", 2), ("idle", 7),
    ("windows", 1), ("idle", 16),
    ("windows", 5), ("idle", 2),
    ("windows", 3), ("idle", 1),
    ("windows", 4), ("idle", 3),
    ("windows", 1), ("idle", 4),
    ("idle", 4),
]


# The middle of the stream is over-driven (levels 2.5 times nominal, clipped) and then railed at
# -128 and 127, so that the 9-bit state metrics of those windows wrap, in places twice.
def bursts():
    random = np.random.RandomState(202)
    normal = random_channel(1800, 0.75, [0, 0, 0, 0], 6.0, random)
    over_driven = random_channel(1400, 0.75, [-90, -30, 30, 90], 8.0, random)
    railed = np.where(random.randint(0, 2, 400) == 1, 127, -128)
    rest = random_channel(1600, 0.75, [0, 0, 0, 0], 6.0, random)
    samples = np.concatenate([normal, over_driven, railed, rest])
    stimulus = model.Stimulus(samples, random)
    for kind, count in BURSTS_PLAN:
        getattr(stimulus, kind)(count)
    return stimulus.lines, CTRL_FIXED_3_4, 0


# outer levels stretched to -64 and 63 so that one step reaches the full spread of 63
SPREAD_OFFSETS = [-4, 0, 0, 3]


def spread():
    random = np.random.RandomState(303)
    precoded = []
    while len(precoded) < 40 * 64:
        kind = random.randint(3)
        length = random.randint(1, 9)
        if kind == 0:
            precoded += [0] * length
        elif kind == 1:
            precoded += [3] * length
        else:
            precoded += [0, 3] * length
    precoded = np.array(precoded[:40 * 64])
    samples = model.channel(precoded, 1.0, SPREAD_OFFSETS, 0.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(40)
    stimulus.idle(4)
    return stimulus.lines, CTRL_FIXED_1, level_offset_register(SPREAD_OFFSETS)


LMS_OFFSETS = [5, -3, 4, -6]


def lms():
    random = np.random.RandomState(404)
    samples = random_channel(400 * 64, 0.625, LMS_OFFSETS, 4.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(400)
    stimulus.idle(4)
    return stimulus.lines, model.CTRL_RESET, 0


def preset():
    random = np.random.RandomState(505)
    samples = random_channel(128 * 64, 0.75, [0, 0, 0, 0], 6.0, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.idle(2)
    stimulus.windows(128)
    stimulus.idle(4)
    return stimulus.lines, CTRL_FIXED_3_4, 0


# WRITERS
def hex_lines(width, values):
    return [f"{value:0{width}x}" for value in values]


def llr_lines(results):
    beats = []
    for n in range(results.msb.shape[0]):
        beats += model.llr_beats(results.msb[n], results.lsb[n])
    return hex_lines(24, beats)


def case_files(lines, ctrl, level_offset, alternative=None):
    stream = model.process(lines, ctrl, level_offset)
    final = stream
    files = {
        "stimulus.hex": hex_lines(17, [model.stimulus_word(*line) for line in lines]),
        "expected.hex": llr_lines(stream.results),
        "expected_last.hex": llr_lines(stream.last_results),
        "expected_first.hex": llr_lines(stream.first_results),
        "expected_single.hex": llr_lines(stream.single_results),
        "targets.hex": hex_lines(7, [window.target for window in stream.windows]),
    }

    alternative_ctrl = 0
    alternative_offset = 0
    if alternative is not None:
        alternative_ctrl, alternative_offset = alternative
        final = model.process(lines, alternative_ctrl, alternative_offset)
        files["alt.hex"] = llr_lines(final.results)
        files["alt_last.hex"] = llr_lines(final.last_results)
        files["alt_first.hex"] = llr_lines(final.first_results)
        files["alt_single.hex"] = llr_lines(final.single_results)

    meta = [
        len(lines),
        len(stream.windows),
        stream.partial,
        final.target_register,
        final.alpha_estimate,
        ctrl,
        level_offset,
        alternative_ctrl,
        alternative_offset,
    ]
    files["meta.hex"] = hex_lines(8, meta)
    return files, stream, final


def all_cases():
    return {
        "workload": workload() + (None,),
        "bursts": bursts() + (None,),
        "spread": spread() + (None,),
        "lms": lms() + (None,),
        "preset": preset() + ((CTRL_FIXED_1_2, 0),),
    }


def main():
    for name, arguments in all_cases().items():
        files, stream, final = case_files(*arguments)
        directory = os.path.join(CASES, name)
        os.makedirs(directory, exist_ok=True)
        for file_name, contents in files.items():
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write("".join(line + "\n" for line in contents))

        wrapped = ", ".join(f"{key} {int((values >= 512).sum())}"
                            for key, values in stream.results.largest.items())
        print(f"{name}: {len(arguments[0])} lines, {len(stream.windows)} windows, "
              f"{stream.partial} partial, TARGET {final.target_register:08x}, "
              f"ALPHA_EST {final.alpha_estimate}, forward spread {stream.results.forward_spread}, "
              f"windows with a metric past 511: {wrapped}")


if __name__ == "__main__":
    main()
