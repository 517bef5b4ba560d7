#!/usr/bin/env python3
"""Write the IDFT unit test symbols and their floating-point reference outputs."""
import argparse

import numpy as np

SIZES = [12 * p for p in (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24,
                          25, 27, 30, 32, 36, 40, 45, 48, 50)]
UNIT = 4096
LEVELS = np.array([-3, -1, 1, 3]) / np.sqrt(10.0)


def symbol(rng, points):
    values = rng.choice(LEVELS, size=(points, 2)) * UNIT
    values += rng.normal(0.0, 0.05 * UNIT, size=(points, 2))
    values = np.clip(np.rint(values), -32768, 32767).astype(int)
    spectrum = values[:, 0] + 1j * values[:, 1]
    expected = np.fft.ifft(spectrum) * np.sqrt(points)
    return values, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", type=int, default=3, help="passes over all sizes in the back-to-back run")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # One symbol of each size alone, then shuffled back-to-back passes.
    order = list(SIZES)
    for _ in range(args.stream):
        order += list(rng.permutation(SIZES))

    with open(args.output, "w") as out:
        out.write(f"{len(order)} {len(SIZES)}\n")
        for index, points in enumerate(order):
            values, expected = symbol(rng, points)
            out.write(f"{points} {index % 9} {int(rng.integers(0, 65536))}\n")
            for i, q in values:
                out.write(f"{i} {q}\n")
            for value in expected:
                out.write(f"{int(round(value.real * 16))} {int(round(value.imag * 16))}\n")


if __name__ == "__main__":
    main()
