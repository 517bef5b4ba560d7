#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
FIGURES = ["corner", "mode", "database", "clocks", "parasitics", "worst_hold_ns", "tns_hold_ns",
           "hold_failing_endpoints", "hold_buffers", "hold_buffer_area_um2", "std_cell_area_um2"]
HOLD_SHARE_LIMIT = 0.10


class Unreadable(Exception):
    pass


def read_report(path):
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
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise Unreadable(f"{path}: lacks {', '.join(missing)}")
    try:
        for key in ["worst_hold_ns", "tns_hold_ns", "hold_buffer_area_um2", "std_cell_area_um2"]:
            figures[key] = float(figures[key])
        figures["hold_failing_endpoints"] = int(figures["hold_failing_endpoints"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if figures["std_cell_area_um2"] <= 0:
        raise Unreadable(f"{path}: no standard-cell area")
    return figures


def run_sessions(args):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            report = os.path.join(args.out, name + ".rpt")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ, CORNER=corner, MODE=mode, DATABASE=args.database,
                               REPORT=report, SPEF=args.spef or "", HOLD_BUFFER_LIST=args.hold_list or "")
            command = shlex.split(args.run) + ["-log", os.path.join(args.out, name + ".log"), args.script]
            print(f"hold: {mode} at {corner}", flush=True)
            result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL)
            if result.returncode != 0:
                print(f"hold: the timing session for {mode} at {corner} ended with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Hold slack per mode and corner, and the hold buffers' share of standard-cell area.")
    parser.add_argument("--out", required=True, help="folder of the sessions' reports")
    parser.add_argument("--run", help="command that runs a layout tool script; without it, the reports in --out are judged")
    parser.add_argument("--script", default="scripts/hold_report.tcl")
    parser.add_argument("--database")
    parser.add_argument("--spef", help="parasitics of the database, if extracted")
    parser.add_argument("--hold-list", help="names of the inserted hold buffers, if the flow writes them")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    if args.run:
        if not args.database or not os.path.exists(args.database):
            print(f"FAIL hold: database {args.database} is missing")
            return 1
        if args.spef and not os.path.exists(args.spef):
            print(f"FAIL hold: SPEF {args.spef} is missing")
            return 1
        os.makedirs(args.out, exist_ok=True)
        run_sessions(args)

    faults = []
    rows = []
    shares = set()
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.out, f"{mode}_{corner}.rpt")
            try:
                figures = read_report(path)
            except Unreadable as error:
                faults.append(f"cannot read {error}")
                continue
            if (figures["mode"], figures["corner"]) != (mode, corner):
                faults.append(f"{path} is for {figures['mode']} at {figures['corner']}")
                continue
            rows.append(figures)
            shares.add((figures["hold_buffer_area_um2"], figures["std_cell_area_um2"], figures["hold_buffers"]))
            if figures["worst_hold_ns"] < 0:
                faults.append(f"hold misses in {mode} at {corner}: {figures['worst_hold_ns']:.4f} ns, "
                              f"{figures['hold_failing_endpoints']} endpoints")

    lines = []
    if rows:
        lines.append(f"database {rows[0]['database']}")
        lines.append(f"clocks {rows[0]['clocks']}")
        lines.append(f"parasitics {rows[0]['parasitics']}")
        lines.append("")
        lines.append(f"{'mode':6} {'corner':6} {'worst_hold_ns':>13} {'tns_hold_ns':>11} {'failing':>8}")
        for figures in rows:
            lines.append(f"{figures['mode']:6} {figures['corner']:6} {figures['worst_hold_ns']:13.4f} "
                         f"{figures['tns_hold_ns']:11.4f} {figures['hold_failing_endpoints']:8d}")
        lines.append("")
    if len(shares) > 1:
        faults.append("the sessions disagree on the cell areas")
    if len(shares) == 1:
        hold_area, cell_area, count = shares.pop()
        share = hold_area / cell_area
        lines.append(f"hold buffers {count}: {hold_area:.3f} um2 of {cell_area:.3f} um2 standard cells, "
                     f"{100 * share:.2f}% (limit {100 * HOLD_SHARE_LIMIT:.0f}%)")
        if share > HOLD_SHARE_LIMIT:
            faults.append(f"hold buffers take {100 * share:.2f}% of standard-cell area")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("HOLD FAIL" if faults else "HOLD PASS")

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
