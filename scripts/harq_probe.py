#!/usr/bin/env python3
"""Read the decode figures of the HARQ latency probe's runs and compare them.

Each --run is LABEL=LOG, a log of the bench's workload. A run counts only if
its log has one "FIGURE decode_cycles N" line, "BENCH PASS" and "simulator
exit 0"; any other log fails, as does a figure above --bound. The first run
is the reference for the differences printed.
"""
import argparse
import re
import sys


def read_run(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"cannot read {path}: {error}"]
    problems = []
    figures = re.findall(r"^FIGURE decode_cycles (\d+)\s*$", text, re.M)
    if len(figures) != 1:
        problems.append(f"{len(figures)} decode_cycles figures in {path}, one expected")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        problems.append(f"no BENCH PASS in {path}")
    if not re.search(r"^simulator exit 0\s*$", text, re.M):
        problems.append(f"no 'simulator exit 0' in {path}")
    return (int(figures[0]) if len(figures) == 1 else None), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, help="LABEL=LOG")
    parser.add_argument("--bound", type=int, required=True, help="most decode cycles allowed")
    args = parser.parse_args()
    failures = []
    reference = None
    for run in args.run:
        label, _, path = run.partition("=")
        if not path:
            failures.append(f"run '{run}' is not LABEL=LOG")
            continue
        figure, problems = read_run(path)
        failures += problems
        if figure is None:
            print(f"PROBE {label}: no figure")
            continue
        if reference is None:
            reference = figure
        line = f"PROBE {label}: decode_cycles {figure:,}, {figure - reference:+,} against the first run"
        if figure > args.bound:
            failures.append(f"{label}: {figure:,} cycles, above the bound of {args.bound:,}")
            line += f", ABOVE {args.bound:,}"
        else:
            line += f", within {args.bound:,}"
        print(line)
    for failure in failures:
        print(f"PROBE FAIL {failure}")
    print("PROBE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
