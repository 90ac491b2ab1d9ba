import numpy as np

import mlsd_model as model

WINDOWS = 20000

# levels -3, -1, 1, 3 at 20 LSB a unit, so noise of 0.25 unit is 5 LSB
SIGMA = 5.0

# alpha 1/2 fixed, LMS off, offsets 0
CTRL = 0x000002FF


def main():
    random = np.random.RandomState(606)
    data = random.randint(0, 4, WINDOWS * model.WINDOW_SYMBOLS)
    samples = model.channel(model.precode(data), 0.5, [0, 0, 0, 0], SIGMA, random)
    stimulus = model.Stimulus(samples, random)
    stimulus.windows(WINDOWS)
    stream = model.process(stimulus.lines, CTRL, 0)

    decided = model.hard_decisions(stream.results.msb, stream.results.lsb)
    errors = decided != data.reshape(WINDOWS, model.WINDOW_SYMBOLS)
    first = errors[:, 0]
    others = errors[:, 1:]
    print(f"symbol 0: {int(first.sum())} errors in {first.size} symbols, rate {first.mean():.2e}")
    print(f"symbols 1 to 63: {int(others.sum())} errors in {others.size} symbols, rate {others.mean():.2e}")
    print(f"symbol 1: rate {errors[:, 1].mean():.2e}, symbol 2: rate {errors[:, 2].mean():.2e}, "
          f"symbols 3 to 63: rate {errors[:, 3:].mean():.2e}")
    magnitude = np.abs(stream.results.msb) + np.abs(stream.results.lsb)
    print(f"mean |LLR| per bit: symbol 0 {magnitude[:, 0].mean() / 2:.1f}, "
          f"symbols 1 to 63 {magnitude[:, 1:].mean() / 2:.1f}")


if __name__ == "__main__":
    main()
