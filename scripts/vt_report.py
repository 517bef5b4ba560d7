#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")


class Unreadable(Exception):
    pass


def def_masters(path):
    masters = []
    declared = None
    inside = False
    for line in open(path):
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            if len(masters) != declared:
                raise Unreadable(f"{path}: {len(masters)} components, {declared} declared")
            return masters
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters.append(match.group(2))
    raise Unreadable(f"{path}: no complete COMPONENTS section")


def netlist_masters(path):
    text = open(path).read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise Unreadable(f"{path}: no endmodule")
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [master for master in found if master != "module"]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a layout or netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--macros", default="", help="masters that are macros, not standard cells")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    path = args.def_file or args.netlist
    try:
        masters = def_masters(path) if args.def_file else netlist_masters(path)
    except OSError as error:
        print(f"FAIL vt: {path}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"FAIL vt: cannot read {error}")
        return 1

    macros = set(args.macros.split())
    counts = Counter()
    unknown = Counter()
    physical = 0
    for master in masters:
        if master in macros:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = KIT_CELL.match(master)
        if match:
            counts[VT_NAMES.get(match.group(1), match.group(1))] += 1
        else:
            unknown[master] += 1

    faults = []
    total = sum(counts.values())
    lines = [f"source {path}",
             f"standard cells {total}, taps, fill and decap left out {physical}"]
    for name in ["LVT", "RVT", "SLVT", "SRAM"]:
        if counts[name]:
            lines.append(f"{name:5} {counts[name]:8d} {100 * counts[name] / total:6.2f}%")
    if unknown:
        faults.append(f"{sum(unknown.values())} cells of no known threshold voltage, such as {unknown.most_common(1)[0][0]}")
    if total == 0:
        faults.append("no standard cells")
    else:
        share = counts["SLVT"] / total
        lines.append(f"SLVT share {100 * share:.2f}% (limit {100 * SLVT_LIMIT:.0f}%)")
        if share > SLVT_LIMIT:
            faults.append(f"SLVT takes {100 * share:.2f}% of the standard cells")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("VT FAIL" if faults else "VT PASS")

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
