#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
FIGURES = ["corner", "mode", "database", "clocks", "parasitics", "worst_hold_ns", "tns_hold_ns",
           "hold_failing_endpoints", "hold_endpoints", "hold_buffers", "hold_buffer_area_um2", "std_cell_area_um2"]
HOLD_SHARE_LIMIT = 0.10

# PATH CLASSES
# Table order. The session script applies its rules in another order, so
# that the named structures come before the generic clock and port rules.
CLASSES = {
    "core_to_cfg": "core_clk to cfg_clk",
    "cfg_to_core": "cfg_clk to core_clk",
    "macro": "SRAM macro pins",
    "scan_tree": "scan steps between trees",
    "reset_sync": "reset synchronizers",
    "port": "ports",
    "scan_same_tree": "scan steps within one clock tree",
    "same_domain": "functional paths within one domain",
    "rest": "rest",
}


class Unreadable(Exception):
    pass


# SPARE LIST
# Comment lines, a header, then one row an instance.
def read_spares(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"spare list {path}: {error.strerror}")
    spares = {}
    header = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if "instance" not in header or "master" not in header:
                raise Unreadable(f"spare list {path}: no instance and master columns in the header")
            continue
        name = fields[header.index("instance")] if len(fields) == len(header) else ""
        if not name or name in spares:
            raise Unreadable(f"spare list {path}, line {number}: not a row of its own instance")
        spares[name] = fields[header.index("master")]
    if not spares:
        raise Unreadable(f"spare list {path} names no instance")
    return spares


def read_classes(path, lines):
    classes = {}
    for number, line in lines:
        if line == "end_of_classes":
            break
        fields = line.split()
        if len(fields) != 10 or fields[0] != "class" or fields[2:9:2] != ["endpoints", "worst_hold_ns", "start", "end"]:
            raise Unreadable(f"{path}, line {number}: not a class line: {line}")
        name = fields[1]
        if name not in CLASSES or name in classes:
            raise Unreadable(f"{path}, line {number}: unknown or repeated class {name}")
        try:
            count = int(fields[3])
            worst = None if fields[5] == "-" else float(fields[5])
        except ValueError as error:
            raise Unreadable(f"{path}, line {number}: {error}")
        if (count == 0) != (worst is None):
            raise Unreadable(f"{path}, line {number}: {count} endpoints with worst slack {fields[5]}")
        classes[name] = {"endpoints": count, "worst_hold_ns": worst, "start": fields[7], "end": fields[9]}
    else:
        raise Unreadable(f"{path}: no end_of_classes line")
    missing = [name for name in CLASSES if name not in classes]
    if missing:
        raise Unreadable(f"{path}: lacks class {', '.join(missing)}")
    return classes


def read_buffers(path, lines):
    buffers = {}
    for number, line in lines:
        if line == "end_of_buffers":
            break
        fields = line.split()
        if len(fields) != 7 or fields[0] != "buffer" or fields[1] in buffers:
            raise Unreadable(f"{path}, line {number}: not a buffer line, or a repeated one: {line}")
        served = [] if fields[5] == "-" else fields[5].split(",")
        if (fields[3] == "-") != (fields[4] == "-") or (fields[3] == "-") != (not served) \
                or any(name not in CLASSES for name in served + ([fields[3]] if served else [])):
            raise Unreadable(f"{path}, line {number}: unknown class in {line}")
        note = None if fields[6] == "-" else fields[6].split(":")
        if (fields[3] == "rest") != (note is not None) or (note is not None and len(note) != 3):
            raise Unreadable(f"{path}, line {number}: a rest buffer needs the pin and trees of its endpoint: {line}")
        try:
            area = float(fields[2])
            slack = None if fields[4] == "-" else float(fields[4])
        except ValueError as error:
            raise Unreadable(f"{path}, line {number}: {error}")
        buffers[fields[1]] = {"area": area, "class": None if slack is None else fields[3],
                              "slack": slack, "served": set(served), "note": note}
    else:
        raise Unreadable(f"{path}: no end_of_buffers line")
    return buffers


def read_report(path):
    figures = {}
    try:
        lines = enumerate(open(path).read().splitlines(), start=1)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in lines:
        if line == "end_of_figures":
            break
        key, _, value = line.partition(" ")
        if key == "spare_fault":
            figures.setdefault("spare_faults", []).append(value)
        else:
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
        figures["hold_endpoints"] = int(figures["hold_endpoints"])
        figures["hold_buffer_count"] = int(figures["hold_buffers"].partition(" ")[0])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if figures["std_cell_area_um2"] <= 0:
        raise Unreadable(f"{path}: no standard-cell area")
    figures["classes"] = read_classes(path, lines)
    figures["buffers"] = read_buffers(path, lines)
    return figures


# A buffer goes with its fan-out endpoint of least hold slack over all six
# sessions. One that reaches no endpoint with a hold check in any session
# (a buffer on scan_en, which both modes hold constant) is counted as rest.
def merge_buffers(rows):
    merged = {}
    for figures in rows:
        for name, buffer in figures["buffers"].items():
            entry = merged.setdefault(name, {"area": buffer["area"], "class": None, "slack": None, "served": set(),
                                             "note": None, "mode": None})
            entry["served"] |= buffer["served"]
            if buffer["slack"] is not None and (entry["slack"] is None or buffer["slack"] < entry["slack"]):
                entry["class"], entry["slack"], entry["note"] = buffer["class"], buffer["slack"], buffer["note"]
                entry["mode"] = figures["mode"]
    for entry in merged.values():
        if entry["class"] is None:
            entry["class"] = "rest"
    return merged


def format_slack(value):
    return "-" if value is None else f"{1000 * value:+.1f}"


def class_tables(rows, merged, cell_area):
    sessions = [f"{figures['mode']} {figures['corner']}" for figures in rows]
    head = f"{'class':36}" + "".join(f"{name:>10}" for name in sessions)
    lines = ["worst hold slack by path class, ps", head]
    for key, label in CLASSES.items():
        lines.append(f"{label:36}" + "".join(f"{format_slack(figures['classes'][key]['worst_hold_ns']):>10}"
                                             for figures in rows))
    lines.append(f"{'all':36}" + "".join(f"{format_slack(figures['worst_hold_ns']):>10}" for figures in rows))
    lines += ["", "endpoints by path class", head]
    for key, label in CLASSES.items():
        lines.append(f"{label:36}" + "".join(f"{figures['classes'][key]['endpoints']:>10,}" for figures in rows))
    lines.append(f"{'all':36}" + "".join(f"{sum(c['endpoints'] for c in figures['classes'].values()):>10,}"
                                         for figures in rows))
    lines += ["", "hold buffers by path class",
              f"{'class':36}{'buffers':>10}{'area_um2':>10}{'of_cells':>10}{'shared':>10}"]
    for key, label in CLASSES.items():
        members = [entry for entry in merged.values() if entry["class"] == key]
        area = sum(entry["area"] for entry in members)
        shared = sum(1 for entry in members if len(entry["served"]) > 1)
        lines.append(f"{label:36}{len(members):>10,}{area:>10.3f}{100 * area / cell_area:>9.2f}%{shared:>10,}")
    area = sum(entry["area"] for entry in merged.values())
    shared = sum(1 for entry in merged.values() if len(entry["served"]) > 1)
    lines.append(f"{'all':36}{len(merged):>10,}{area:>10.3f}{100 * area / cell_area:>9.2f}%{shared:>10,}")
    return lines


# REST BY ENDPOINT
# Grouped by the session mode, pin and trees of the endpoint that decided
# each buffer's class.
def rest_lines(merged):
    groups = {}
    for entry in merged.values():
        if entry["class"] != "rest":
            continue
        if entry["note"] is None:
            key = "no endpoint with a hold check in any session"
        else:
            pin, launch, capture = entry["note"]
            key = f"{entry['mode']}, {pin} pins, tree {launch or 'none'} to tree {capture or 'none'}"
        groups[key] = groups.get(key, 0) + 1
    lines = ["hold buffers under rest, by the endpoint of least slack"]
    for key, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:>6,}  {key}")
    if not groups:
        lines.append("  none")
    return lines


def class_details(rows, merged):
    lines = ["worst hold path of each class", ""]
    for key, label in CLASSES.items():
        lines.append(label)
        for figures in rows:
            entry = figures["classes"][key]
            where = f"{figures['mode']:6}{figures['corner']:4}"
            if entry["endpoints"] == 0:
                lines.append(f"  {where} no endpoint")
            else:
                lines.append(f"  {where} {format_slack(entry['worst_hold_ns']):>7} ps  {entry['start']} -> {entry['end']}")
        lines.append("")
    lines.append("hold buffers whose fan-out reaches several classes, by the classes reached")
    groups = {}
    for entry in merged.values():
        if len(entry["served"]) > 1:
            key = ", ".join(CLASSES[name] for name in CLASSES if name in entry["served"])
            groups.setdefault(key, {}).setdefault(entry["class"], 0)
            groups[key][entry["class"]] += 1
    for key in sorted(groups):
        counted = ", ".join(f"{count} under {CLASSES[name]}" for name, count in sorted(groups[key].items()))
        lines.append(f"  {key}: {counted}")
    if not groups:
        lines.append("  none")
    untimed = sum(1 for entry in merged.values() if not entry["served"])
    lines.append(f"hold buffers that reach no endpoint with a hold check in any session, counted under rest: {untimed}")
    return lines


# Checkpoints sort by their stage numbers taken as numbers, as ls -v sorts
# them in make, so that a 10_* database comes after 9_final.
def newest_database(folder):
    def stage_order(path):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", os.path.basename(path))]
    databases = sorted(glob.glob(os.path.join(folder, "[0-9]*_*.odb")), key=stage_order)
    return databases[-1] if databases else os.path.join(folder, "no numbered database")


def run_sessions(args):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            report = os.path.join(args.out, name + ".rpt")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ, CORNER=corner, MODE=mode, DATABASE=args.database,
                               REPORT=report, SPEF=args.spef or "", HOLD_BUFFER_LIST=args.hold_list or "",
                               SPARE_LIST=args.spares or "")
            command = shlex.split(args.run) + ["-log", os.path.join(args.out, name + ".log"), args.script]
            print(f"hold: {mode} at {corner}", flush=True)
            result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL)
            if result.returncode != 0:
                print(f"hold: the timing session for {mode} at {corner} ended with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Hold slack per mode and corner, and the hold buffers' share of standard-cell area.")
    parser.add_argument("--out", required=True, help="folder of the sessions' reports")
    parser.add_argument("--run", help="command that runs a layout tool script; without it, the reports in --out are judged")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_report.tcl"))
    parser.add_argument("--build-dir", help="folder of the flow's checkpoints; gives the newest numbered database, "
                        "its SPEF and hold_buffers.txt where these are not named")
    parser.add_argument("--database")
    parser.add_argument("--spef", help="parasitics of the database, if extracted")
    parser.add_argument("--hold-list", help="names of the inserted hold buffers, if the flow writes them")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--classes", help="report of the path classes; classes.txt in --out unless given")
    parser.add_argument("--class-limit", action="append", default=[], metavar="CLASS=N",
                        help="most hold buffers that a class may hold, e.g. scan_same_tree=974")
    parser.add_argument("--spares", help="spare list of the layout; its cells are neither hold buffers nor "
                        "standard cells here")
    args = parser.parse_args()

    spares = None
    if args.spares is not None:
        try:
            spares = read_spares(args.spares)
        except Unreadable as error:
            message = f"FAIL hold: cannot read {error}"
            with open(args.summary, "w") as summary:
                summary.write(message + "\nHOLD FAIL\n")
            print(message)
            return 1

    limits = {}
    for item in args.class_limit:
        name, _, count = item.partition("=")
        if name not in CLASSES or not count.isdigit():
            print(f"FAIL hold: class limit {item} names no class or no count")
            return 1
        limits[name] = int(count)

    # DATABASE FOLDER
    # An empty --spef or --hold-list, as make passes, means none.
    if args.build_dir:
        if args.database is None:
            args.database = newest_database(args.build_dir)
        if args.spef is None:
            spef = os.path.splitext(args.database)[0] + ".spef"
            args.spef = spef if os.path.exists(spef) else ""
        if args.hold_list is None:
            listed = os.path.join(args.build_dir, "hold_buffers.txt")
            args.hold_list = listed if os.path.exists(listed) else ""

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
    spare_counts = set()
    spare_faults = set()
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
            if spares is not None:
                spare_figures = figures.get("spares", "").split()
                if len(spare_figures) < 2 or not spare_figures[0].isdigit():
                    faults.append(f"{path} has no spare figures, so its session did not take the spare list")
                else:
                    spare_counts.add((int(spare_figures[0]), spare_figures[1]))
                    spare_faults.update(figures.get("spare_faults", []))
            classed = sum(entry["endpoints"] for entry in figures["classes"].values())
            if classed != figures["hold_endpoints"]:
                faults.append(f"the path classes of {path} hold {classed} endpoints, not {figures['hold_endpoints']}")
            shares.add((figures["hold_buffer_area_um2"], figures["std_cell_area_um2"], figures["hold_buffers"],
                        figures["hold_buffer_count"]))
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
    if spares is not None and len(spare_counts) == 1:
        spare_count, spare_area = spare_counts.pop()
        lines.append(f"spares {spare_count} of {len(spares)} listed: {spare_area} um2, left out of both areas "
                     f"(list {args.spares})")
    elif spares is not None and spare_counts:
        faults.append("the sessions disagree on the spare cells")
    for fault in sorted(spare_faults)[:10]:
        faults.append(fault)
    if len(spare_faults) > 10:
        faults.append(f"{len(spare_faults) - 10} more faults of the spare list in the session reports")
    details = []
    if len(shares) == 1:
        hold_area, cell_area, count, total = shares.pop()
        share = hold_area / cell_area
        lines.append(f"hold buffers {count}: {hold_area:.3f} um2 of {cell_area:.3f} um2 standard cells, "
                     f"{100 * share:.2f}% (limit {100 * HOLD_SHARE_LIMIT:.0f}%)")
        if share > HOLD_SHARE_LIMIT:
            faults.append(f"hold buffers take {100 * share:.2f}% of standard-cell area")

        # CLASS BREAKDOWN
        # Only with all six sessions, so that no column is missing.
        if len(rows) == len(MODES) * len(CORNERS):
            names = {frozenset(figures["buffers"]) for figures in rows}
            if len(names) > 1:
                faults.append("the sessions list different hold buffers")
            merged = merge_buffers(rows)
            class_count = sum(sum(1 for entry in merged.values() if entry["class"] == key) for key in CLASSES)
            class_area = sum(sum(entry["area"] for entry in merged.values() if entry["class"] == key) for key in CLASSES)
            if class_count != total or abs(class_area - hold_area) > 0.01:
                faults.append(f"hold buffers by class add up to {class_count} cells and {class_area:.3f} um2, "
                              f"not {total} and {hold_area:.3f} um2")
            for name, limit in limits.items():
                held = sum(1 for entry in merged.values() if entry["class"] == name)
                lines.append(f"class {CLASSES[name]}: {held} hold buffers (limit {limit})")
                if held > limit:
                    faults.append(f"the class {CLASSES[name]} holds {held} hold buffers, above its limit of {limit}")
            tables = class_tables(rows, merged, cell_area) + [""] + rest_lines(merged)
            lines += [""] + tables + [""]
            details = tables + [""] + class_details(rows, merged)
        else:
            faults.append("no class breakdown without all six sessions")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("HOLD FAIL" if faults else "HOLD PASS")

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    with open(args.classes or os.path.join(args.out, "classes.txt"), "w") as report:
        report.write("\n".join(details + [f"FAIL {fault}" for fault in faults]
                                + ["HOLD FAIL" if faults else "HOLD PASS"]) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
