import numpy as np

import mlsd_model as model

# one burst of windows, all issued; enough that symbol 0 has at least 50 errors with the forward start
WINDOWS = 2500000
CHUNK = 50000

# levels -3, -1, 1, 3 at 20 LSB a unit, so noise of 0.25 unit is 5 LSB
SIGMA = 5.0

# alpha 1/2 fixed, LMS off, offsets 0: every window has this target
TARGET = model.pack_target(0, [0, 0, 0, 0])


def errors_per_symbol(windows, data, with_start):
    count = windows.shape[0] - 2
    middle = windows[1:-1]
    starts = windows[:-2, model.WINDOW_SYMBOLS - model.WARMUP_SYMBOLS:]
    warmups = windows[2:, :model.WARMUP_SYMBOLS]
    results = model.detect(middle, [TARGET] * count, warmups, [True] * count, starts, [with_start] * count)
    decided = model.hard_decisions(results.msb, results.lsb)
    return (decided != data[1:-1]).sum(axis=0)


def report(name, counts, windows):
    per_symbol = counts / windows
    middle = per_symbol[2:62].mean()
    print(f"{name}: overall {per_symbol.mean():.2e}, symbols 2 to 61 mean {middle:.2e}")
    for k in (0, 1, 2, 3, 62, 63):
        print(f"  symbol {k:2d}: {int(counts[k]):5d} errors, rate {per_symbol[k]:.2e}, "
              f"{per_symbol[k] / middle:.2f} times the mean of symbols 2 to 61")
    return per_symbol, middle


def main():
    random = np.random.RandomState(606)
    counts = np.zeros(model.WINDOW_SYMBOLS, dtype=np.int64)
    old_counts = np.zeros(model.WINDOW_SYMBOLS, dtype=np.int64)
    windows = 0
    previous = 0
    tail = None
    while windows < WINDOWS:
        data = random.randint(0, 4, CHUNK * model.WINDOW_SYMBOLS)
        precoded = model.precode(data, previous)
        samples = model.channel(precoded, 0.5, [0, 0, 0, 0], SIGMA, random, previous)
        previous = int(precoded[-1])
        samples = samples.reshape(CHUNK, model.WINDOW_SYMBOLS)
        data = data.reshape(CHUNK, model.WINDOW_SYMBOLS)
        if tail is not None:
            samples = np.concatenate([tail[0], samples])
            data = np.concatenate([tail[1], data])
        counts += errors_per_symbol(samples, data, True)
        old_counts += errors_per_symbol(samples, data, False)
        windows += samples.shape[0] - 2
        tail = (samples[-2:], data[-2:])

    print(f"{windows} windows in one burst, each with a predecessor and a successor, "
          f"alpha 1/2, noise sigma {SIGMA} LSB")
    per_symbol, middle = report("release 1.1, forward start", counts, windows)
    old_per_symbol, _ = report("release 1.0, equal forward start metrics", old_counts, windows)
    worst = max(per_symbol[0], per_symbol[1]) / middle
    print(f"symbols 0 and 1 at most {worst:.2f} times the mean of symbols 2 to 61 (target 1.5)")
    print(f"overall error rate {per_symbol.mean():.2e} against {old_per_symbol.mean():.2e} in release 1.0, "
          f"{old_per_symbol.mean() / per_symbol.mean():.1f} times lower")


if __name__ == "__main__":
    main()
