#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
FLOW_CORNERS = {"SS": "slow", "FF": "fast"}
BOUND_PS = 1.0


class Unreadable(Exception):
    pass


def read_flow_report(path):
    """Worst setup and hold slack per mode and corner, from the flow's final report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    figures = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or re.fullmatch(r"tns (max|min) -?[0-9.]+", " ".join(words)):
            continue
        if words == ["mode", "corner", "setup_ps", "hold_ps"]:
            continue
        if len(words) == 4 and words[0] in MODES and words[1] in FLOW_CORNERS.values():
            try:
                setup, hold = float(words[2]), float(words[3])
            except ValueError:
                raise Unreadable(f"{path}:{number}: no slack in '{line}'")
            if (words[0], words[1]) in figures:
                raise Unreadable(f"{path}:{number}: {words[0]} at {words[1]} appears twice")
            figures[(words[0], words[1])] = (setup, hold)
            continue
        raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    missing = [f"{mode} {corner}" for mode in MODES for corner in FLOW_CORNERS.values() if (mode, corner) not in figures]
    if missing:
        raise Unreadable(f"{path}: no figures for {', '.join(missing)}")
    return figures


def read_session(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        if line == "end_of_figures":
            break
        key, _, value = line.partition(" ")
        figures[key] = value
    else:
        raise Unreadable(f"{path}: no end_of_figures line")
    try:
        return float(figures["setup_ps"]), float(figures["hold_ps"]), figures.get("clocks", "")
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no setup_ps or hold_ps figure")


def cell(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Hand-off constraints on the final netlist, one session a mode and corner.")
    parser.add_argument("--run", required=True, help="command that runs a layout tool script")
    parser.add_argument("--script", default="scripts/check_handoff_sdc.tcl")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--top", default="psrx")
    parser.add_argument("--flow-report", required=True, help="the flow's final timing report")
    parser.add_argument("--log-failures", required=True, help="regular expression of log lines that fail a session")
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--swap", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the hand-off file NAME")
    parser.add_argument("--out", required=True, help="folder of the sessions' logs and reports")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    swaps = dict(swap.partition("=")[::2] for swap in args.swap)

    def handoff_file(name):
        return swaps.get(name, os.path.join(args.handoff, name))

    lines = []
    faults = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        flow = read_flow_report(args.flow_report)
    except Unreadable as error:
        faults.append(f"flow report: cannot read {error}")
        flow = {}

    os.makedirs(args.out, exist_ok=True)
    failing = re.compile(args.log_failures)
    rows = []
    for mode in modes:
        for corner in corners:
            name = f"{mode}_{corner}"
            label = f"{mode} {corner}"
            files = {"NETLIST": handoff_file(f"{args.top}.v"), "SDC": handoff_file(f"{args.top}_{mode}.sdc"),
                     "SPEF": handoff_file(f"{args.top}_{corner}.spef")}
            missing = [path for path in files.values() if not os.path.isfile(path)]
            if missing:
                faults.append(f"{label}: missing {' '.join(missing)}")
                rows.append((mode, corner, None, None))
                continue

            # The constraints must stand alone, so a file that they source fails them.
            if re.search(r"^\s*source\s", open(files["SDC"]).read(), re.M):
                faults.append(f"{label}: {files['SDC']} sources a file")

            report = os.path.join(args.out, name + ".rpt")
            log = os.path.join(args.out, name + ".log")
            for path in (report, log):
                if os.path.exists(path):
                    os.remove(path)
            environment = dict(os.environ, CORNER=corner, MODE=mode, REPORT=report, TOP=args.top, **files)
            command = shlex.split(args.run) + ["-log", log, args.script]
            start = time.time()
            result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL)
            say(f"session {label}: {time.time() - start:.0f} s, exit {result.returncode}")

            if result.returncode != 0:
                faults.append(f"{label}: the timing session ended with {result.returncode} (see {log})")
            try:
                log_lines = open(log).read().splitlines()
            except OSError:
                log_lines = []
                faults.append(f"{label}: no log {log}")
            bad = [line for line in log_lines if failing.search(line)]
            faults.extend(f"{label}: {line.strip()}" for line in bad[:10])
            if len(bad) > 10:
                faults.append(f"{label}: {len(bad) - 10} more such lines in {log}")

            try:
                setup, hold, clocks = read_session(report)
                say(f"session {label}: clocks {clocks}")
            except Unreadable as error:
                faults.append(f"{label}: cannot read {error}")
                setup = hold = None
            rows.append((mode, corner, setup, hold))

    say("")
    say(f"{'mode':<6} {'corner':<6} {'setup_ps':>9} {'flow':>9} {'diff':>7} {'hold_ps':>9} {'flow':>9} {'diff':>7}")
    for mode, corner, setup, hold in rows:
        reference = flow.get((mode, FLOW_CORNERS.get(corner)))
        cells = []
        for index, (kind, value) in enumerate([("setup", setup), ("hold", hold)]):
            expected = reference[index] if reference else None
            difference = None if value is None or expected is None else value - expected
            cells += [cell(value), cell(expected), cell(difference)]
            if difference is not None and abs(difference) > BOUND_PS:
                faults.append(f"{mode} {corner}: {kind} slack {value:.2f} ps, the flow's {expected:.2f} ps at "
                              f"{FLOW_CORNERS[corner]}, {abs(difference):.2f} ps apart (bound {BOUND_PS:.0f} ps)")
        say(f"{mode:<6} {corner:<6} {cells[0]:>9} {cells[1]:>9} {cells[2]:>7} {cells[3]:>9} {cells[4]:>9} {cells[5]:>7}")
    say("")

    for fault in faults:
        say(f"FAIL {fault}")
    say("CHECK FAIL" if faults else "CHECK PASS")
    with open(args.summary, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
