#!/usr/bin/env python3
"""Group setup endpoints by unit and class.

Reads the lines that scripts/setup_paths.tcl writes (one endpoint a line, its
worst path) and gives each class its count, worst slack and total negative
slack, with its worst paths. Each endpoint takes the first class whose rule
its path meets, in the order of CLASSES. With --before, a second table
gives the same classes for an earlier database beside this one.
"""
import argparse
import re
import sys

# (class, rule on the path's fields); the first that matches wins.
CLASSES = [
    ("crossings", lambda p: p["launch"] != "-" and p["capture"] != "-" and p["launch"] != p["capture"]),
    ("ports", lambda p: p["start_cell"] == "port" or p["end_cell"] == "port"),
    ("extrinsic crossbar", lambda p: any(p[k].startswith("fakeram") and re.search(r"u_extrinsic_[xy]\b", p[c])
                                         for k, c in (("start_master", "start_cell"), ("end_master", "end_cell")))),
    ("SRAM pins", lambda p: p["start_master"].startswith("fakeram") or p["end_master"].startswith("fakeram")),
    ("SISO recursion", lambda p: siso(p["start_cell"]) is not None and siso(p["start_cell"]) == siso(p["end_cell"])),
    ("IDFT", lambda p: p["end_cell"].startswith("u_idft.")),
    ("equalizer", lambda p: p["end_cell"].startswith("u_frontend.u_equalizer.")),
    ("dematcher", lambda p: p["end_cell"].startswith("u_backend.u_dematcher.")),
    ("others", lambda p: True),
]
FIELDS = ["slack_ps", "start_pin", "start_cell", "start_master", "end_pin", "end_cell", "end_master",
          "launch", "capture", "points"]


def siso(cell):
    match = re.match(r"(u_turbo_decoder\.g_siso\[\d+\]\.u_siso)\.", cell)
    return match.group(1) if match else None


def unit(cell):
    if cell == "port":
        return "port"
    parts = cell.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def read(path):
    header = []
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line[2:])
                continue
            fields = line.split("\t")
            if fields == FIELDS:
                continue
            if len(fields) != len(FIELDS):
                raise SystemExit(f"setup_classes: {path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                raise SystemExit(f"setup_classes: {path}:{number}: slack '{fields[0]}' is no number")
            paths.append(row)
    if not header:
        raise SystemExit(f"setup_classes: {path} has no header; not a setup_paths report")
    return header, paths


def classify(paths, below):
    table = {name: [] for name, _ in CLASSES}
    for row in paths:
        if row["slack_ps"] >= below:
            continue
        for name, rule in CLASSES:
            if rule(row):
                table[name].append(row)
                break
    return table


def summary(table):
    lines = [f"{'class':20} {'endpoints':>9} {'worst_ps':>9} {'tns_ps':>10}  units"]
    for name, _ in CLASSES:
        rows = table[name]
        if rows:
            units = {}
            for row in rows:
                units[unit(row["end_cell"])] = units.get(unit(row["end_cell"]), 0) + 1
            text = ", ".join(f"{u} {n}" for u, n in sorted(units.items(), key=lambda item: -item[1])[:4])
            worst = min(r["slack_ps"] for r in rows)
            tns = sum(min(0.0, r["slack_ps"]) for r in rows)
            lines.append(f"{name:20} {len(rows):9d} {worst:9.1f} {tns:10.1f}  {text}")
        else:
            lines.append(f"{name:20} {0:9d} {'-':>9} {0.0:10.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="setup_paths reports, one a mode")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack, ps")
    parser.add_argument("--worst", type=int, default=3, help="worst paths listed a class")
    parser.add_argument("--before", nargs="*", default=[], help="reports of an earlier database, same modes")
    args = parser.parse_args()
    if args.before and len(args.before) != len(args.reports):
        raise SystemExit("setup_classes: --before needs one report for each report")
    for index, report in enumerate(args.reports):
        header, paths = read(report)
        print(f"== {report}")
        for line in header:
            print(f"   {line}")
        table = classify(paths, args.below)
        if args.before:
            before_header, before_paths = read(args.before[index])
            print(f"-- before: {args.before[index]}")
            for line in before_header:
                print(f"   {line}")
            for line in summary(classify(before_paths, args.below)):
                print("   " + line)
            print("-- after:")
        for line in summary(table):
            print("   " + line)
        for name, _ in CLASSES:
            rows = sorted(table[name], key=lambda r: r["slack_ps"])[:args.worst]
            for row in rows:
                print(f"   {name:20} {row['slack_ps']:8.1f}  {row['start_pin']} -> {row['end_pin']} "
                      f"({row['launch']} -> {row['capture']}, {row['points']} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
