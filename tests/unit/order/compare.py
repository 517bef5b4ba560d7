#!/usr/bin/env python3
"""Compare the results of one bench in two simulators; prints MATCH or DIFFER."""

import argparse
import pathlib
import re
import sys


def frontend_lines(path):
    # The gain field of a beat other than a symbol's last is a register that
    # only the last beat qualifies, and is unknown before the first symbol.
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "B" and fields[4] == "0":
            fields[6] = "-"
        lines.append(" ".join(fields))
    return lines


# Lines that each simulator adds of its own: run reports and source warnings.
SIMULATOR_LINE = re.compile(r"^(- |%Warning|\S+:\d+: warning: )")


def result_lines(path):
    return [line for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not SIMULATOR_LINE.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["log", "results"])
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    read = frontend_lines if args.kind == "log" else result_lines
    reference = read(args.reference)
    other = read(args.other)
    if not reference or not other:
        print(f"DIFFER: no {'lines' if args.kind == 'log' else 'result lines'} in "
              f"{args.reference if not reference else args.other}")
        return 1

    if args.kind == "results":
        for line in reference:
            print(f"  {line}")
    differences = [(n, a, b) for n, (a, b) in enumerate(zip(reference, other), 1) if a != b]
    for n, a, b in differences[:10]:
        print(f"  line {n}: {a!r} against {b!r}")
    if len(reference) != len(other):
        print(f"  {len(reference)} lines against {len(other)}")
    if differences or len(reference) != len(other):
        print(f"DIFFER: {len(differences)} of {min(len(reference), len(other))} lines differ")
        return 1
    print(f"MATCH: {len(reference)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
