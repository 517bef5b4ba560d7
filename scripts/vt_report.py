#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SLVT_LIMIT = 0.25
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L"}


class Unreadable(Exception):
    pass


def def_masters(path):
    return [master for _, master in def_components(path)]


def def_components(path):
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
            masters.append((match.group(1), match.group(2)))
    raise Unreadable(f"{path}: no complete COMPONENTS section")


def def_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no complete NETS section")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(2)):
        entry = entry.strip()
        if entry.startswith("-"):
            connections = entry.split(" + ")[0]
            nets[entry.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
    if len(nets) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(nets)} nets, {section.group(1)} declared")
    return nets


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


# A listed spare must be of its listed master, with every input on a tie
# net and every output open. A listed tie may feed listed spares only. An
# SDFH flop that is not listed must take its scan input from a chain.
def spare_faults(spares, masters, nets):
    tie_nets = {net for net, pins in nets.items()
                if any(masters.get(inst, "").startswith("TIE") and pin in ("H", "L") for inst, pin in pins)}
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))
    faults = []
    for name, master in spares.items():
        found = masters.get(name)
        if found != master:
            faults.append(f"listed spare {name} is {'a ' + found if found else 'not in the layout'}, not a {master}")
            continue
        for pin, net in pins_of[name]:
            if pin in OUTPUT_PINS:
                loads = [inst for inst, _ in nets[net]
                         if inst != name and not (master.startswith("TIE") and inst in spares)]
                if loads:
                    faults.append(f"listed spare {name} drives {loads[0]} through {net}")
            elif net not in tie_nets:
                faults.append(f"listed spare {name} has {pin} on {net}, which no tie cell drives")
    for name, master in masters.items():
        if master.startswith("SDFH") and name not in spares:
            scan_input = [net for pin, net in pins_of[name] if pin == "SI"]
            if not scan_input or scan_input[0] in tie_nets:
                faults.append(f"SDFH flop {name} is not listed but has SI tied or open, so it is on no chain")
    return faults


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
    parser.add_argument("--spares", help="spare list of the layout, whose cells are left out of the counts")
    args = parser.parse_args()
    if args.spares is not None and not args.def_file:
        parser.error("--spares needs --def")

    path = args.def_file or args.netlist
    spares = {}
    faults = []
    try:
        if args.spares is not None:
            spares = read_spares(args.spares)
            components = def_components(path)
            faults = spare_faults(spares, dict(components), def_nets(path))
            masters = [master for name, master in components if name not in spares]
        else:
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

    if len(faults) > 10:
        faults = faults[:10] + [f"{len(faults) - 10} more faults of the spare list"]
    total = sum(counts.values())
    lines = [f"source {path}",
             f"standard cells {total}, taps, fill and decap left out {physical}"]
    if spares:
        spare_vt = Counter(VT_NAMES.get(KIT_CELL.match(m).group(1), "?") if KIT_CELL.match(m) else "?"
                           for m in spares.values())
        lines.append(f"spares left out {len(spares)} ({', '.join(f'{n} {c}' for n, c in sorted(spare_vt.items()))}), "
                     f"list {args.spares}")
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
