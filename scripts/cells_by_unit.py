#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from collections import Counter, defaultdict

NUMBERED = re.compile(r"^_\d+_$")
REGISTER = re.compile(r"^(DFF|SDF)")
PHYSICAL = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s.*;$")

SUB_UNITS = [
    ("SISO units", "u_turbo_decoder", r"u_turbo_decoder\.g_siso\[\d+\]$"),
    ("dematcher", "u_backend", r"u_backend\.u_dematcher$"),
    ("demapper", "u_backend", r"u_backend\.u_demapper$"),
    ("equalizer", "u_frontend", r"u_frontend\.u_equalizer$"),
    ("channel estimator", "u_frontend", r"u_frontend\.u_chest$"),
    ("IDFT engine", "u_idft", r"u_idft\.u_engine$"),
]

# Cells that later steps add, by the names that the flow gives them. Tie
# cells go by their LEF class instead, because repair names its copies
# after the loads that they take over.
ADDED_KINDS = [
    ("clock tree buffers", r"clkbuf_"),
    ("SRAM clock buffers", r"sram_clock\d+$"),
    ("scan_clk delay buffers", r"\w+_scan_delay\d+$"),
    ("cfg_clk_out delay buffer", r"cfg_out_delay\d+$"),
    ("hold buffers", None),
    ("repair buffers and inverters", r"rebuffer\d+$"),
    ("rebuilt logic", r"remap\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("slew buffers", r"load_slew\d+$"),
    ("tie cells", None),
    ("scan_out gates", r"scan_out_gate_\d+$"),
    ("scan_out buffers", r"scan_out_buffer_\d+$"),
    ("lockup latches", r"scan_lockup_\d+_\d+$"),
]


class Unreadable(Exception):
    pass


class Mismatch(Exception):
    pass


def ones(mask):
    return bin(mask).count("1")


# INPUTS
def read_lef(directory):
    classes = {}
    directions = defaultdict(dict)
    files = sorted(glob.glob(f"{directory}/*.lef"))
    if not files:
        raise Unreadable(f"{directory}: no LEF files")
    for path in files:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro, pin = fields[1], None
            elif macro and fields[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = " ".join(fields[1:]).rstrip(" ;")
            elif macro and fields[:1] == ["PIN"]:
                pin = fields[1].split("[")[0]
            elif macro and pin and fields[:1] == ["DIRECTION"]:
                directions[macro][pin] = fields[1]
    return classes, directions


def read_synthesized(path, directions):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    in_header = False
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or (text.startswith("/*") and text.endswith("*/")):
            continue
        if in_header or text.startswith("module "):
            in_header = not text.endswith(");")
            continue
        if text == "endmodule":
            return cells, drivers, loads, inputs
        if current is None:
            match = INSTANCE_LINE.match(line)
            if match:
                master, current = match.group(1), match.group(2).lstrip("\\")
                if master not in directions:
                    raise Unreadable(f"{path}, line {number}: no LEF cell {master}")
                cells[current] = master
            elif not DECLARATION.match(line):
                raise Unreadable(f"{path}, line {number}: {text[:80]}")
            continue
        if text == ");":
            current = None
            continue
        match = PIN_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}, line {number}: {text[:80]}")
        pin, expression = match.groups()
        direction = directions[cells[current]].get(pin)
        if direction not in ("INPUT", "OUTPUT"):
            raise Unreadable(f"{path}, line {number}: {cells[current]} has no input or output pin {pin}")
        for net in expression.strip("{} ").split(","):
            net = net.strip().lstrip("\\")
            if not net or "'" in net:
                continue
            if direction == "OUTPUT":
                drivers[net] = current
            else:
                loads[net].append(current)
                inputs[current].append(net)
    raise Unreadable(f"{path}: no endmodule")


def read_components(path):
    components = {}
    declared = None
    for line in open(path):
        if declared is None:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            if len(components) != declared:
                raise Unreadable(f"{path}: {len(components)} components, {declared} declared")
            return components
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            components[match.group(1).replace("\\", "")] = match.group(2)
    raise Unreadable(f"{path}: no complete COMPONENTS section")


def read_final_netlist(path):
    text = open(path).read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise Unreadable(f"{path}: no endmodule")
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return {name.lstrip("\\"): master for master, name in found if master != "module"}


def read_report(path):
    try:
        figures = json.load(open(path))["figures"]
        return int(figures["synth_cells"]), int(figures["placed_cells"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no figures synth_cells and placed_cells")


# FAN-IN AND FAN-OUT
# Every numbered cell gets a mask of the groups whose named cells feed it,
# and one of the groups that its output reaches, through numbered cells.
def assign(cells, drivers, loads, inputs, depth):
    named = {name: ".".join(name.split(".")[:-1][:depth]) for name in cells if not NUMBERED.match(name)}
    groups = sorted(set(named.values()))
    bit = {group: 1 << index for index, group in enumerate(groups)}
    numbered = [name for name in cells if NUMBERED.match(name)]

    fanin = defaultdict(set)
    fanout = defaultdict(set)
    for name in numbered:
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver and driver not in named:
                fanin[name].add(driver)
                fanout[driver].add(name)
    order = []
    waiting = {name: len(fanin[name]) for name in numbered}
    ready = [name for name in numbered if not waiting[name]]
    while ready:
        name = ready.pop()
        order.append(name)
        for load in fanout[name]:
            waiting[load] -= 1
            if not waiting[load]:
                ready.append(load)
    if len(order) != len(numbered):
        raise Mismatch(f"{len(numbered) - len(order)} numbered cells sit on combinational loops")

    feeds = {}
    for name in order:
        feeds[name] = 0
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver:
                feeds[name] |= bit[named[driver]] if driver in named else feeds[driver]
    outputs = defaultdict(list)
    for net, driver in drivers.items():
        outputs[driver].append(net)
    reaches = {}
    for name in reversed(order):
        reaches[name] = 0
        for net in outputs[name]:
            for load in loads[net]:
                reaches[name] |= bit[named[load]] if load in named else reaches[load]

    # The output decides. Where it reaches several groups, the one of them
    # that also feeds the cell takes it.
    unit = dict(named)
    how = {}
    for name in numbered:
        both = feeds[name] & reaches[name]
        if ones(feeds[name] | reaches[name]) == 1:
            choice, how[name] = feeds[name] | reaches[name], "inside"
        elif ones(reaches[name]) == 1:
            choice, how[name] = reaches[name], "rule"
        elif ones(both) == 1:
            choice, how[name] = both, "rule"
        else:
            choice, how[name] = 0, "several" if reaches[name] else "none"
        unit[name] = groups[choice.bit_length() - 1] if choice else None
    return unit, how


def added_kind(name, master, classes, hold_buffers):
    if name in hold_buffers:
        return "hold buffers"
    if classes[master].startswith("CORE TIE"):
        return "tie cells"
    for kind, pattern in ADDED_KINDS:
        if pattern and re.match(pattern, name):
            return kind
    raise Mismatch(f"added cell {name} ({master}) is of no known kind")


def main():
    parser = argparse.ArgumentParser(description="Standard cells by top-level instance, synthesized and placed.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--hold-list", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--report", help="sign-off report.json whose synth_cells and placed_cells must match")
    args = parser.parse_args()

    try:
        classes, directions = read_lef(args.lef_dir)
        synthesized, drivers, loads, inputs = read_synthesized(args.synth, directions)
        components = read_components(args.def_file)
        final_cells = read_final_netlist(args.netlist)
        hold_list = [line.strip() for line in open(args.hold_list) if line.strip()]
        expected = read_report(args.report) if args.report else None
        unknown = set(components.values()) - set(classes)
        if unknown:
            raise Unreadable(f"{args.def_file}: no LEF cell {sorted(unknown)[0]}")

        instance_of, how = assign(synthesized, drivers, loads, inputs, 1)
        sub_unit_of, _ = assign(synthesized, drivers, loads, inputs, 2)

        # STANDARD CELLS
        cells = {name: master for name, master in synthesized.items() if classes[master] not in PHYSICAL}
        placed = {name: master for name, master in components.items() if classes[master] not in PHYSICAL}
        final_standard = {name for name, master in final_cells.items() if classes.get(master) not in PHYSICAL}
        if set(placed) != final_standard:
            raise Mismatch(f"the DEF and the final netlist do not hold the same standard cells "
                           f"({len(placed):,} and {len(final_standard):,}), first "
                           f"{sorted(set(placed) ^ final_standard)[0]}")
        strays = [name for name in hold_list if name not in placed or name in cells]
        if strays:
            raise Mismatch(f"{args.hold_list} lists cells that no later step added to the layout, "
                           f"first {strays[0]} of {len(strays)}")
        added = Counter(added_kind(name, master, classes, set(hold_list))
                        for name, master in placed.items() if name not in cells)
    except OSError as error:
        print(f"FAIL cells_by_unit: {error.filename}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"FAIL cells_by_unit: cannot read {error}")
        return 1
    except Mismatch as error:
        print(f"FAIL cells_by_unit: {error}")
        return 1

    # INSTANCE ROWS
    rows = defaultdict(Counter)
    for name, master in cells.items():
        row = rows[instance_of[name] or "Between instances"]
        row["synthesized"] += 1
        row["registers"] += bool(REGISTER.match(master))
        row["placed"] += name in placed
    instances = sorted(set(rows) - {"Between instances"}, key=lambda name: -rows[name]["synthesized"])
    table = [f"{'Instance':30} {'Synthesized':>11} {'Registers':>9} {'Placed':>7}"]
    for name in instances + ["Between instances"]:
        row = rows[name]
        table.append(f"{name:30} {row['synthesized']:11,} {row['registers']:9,} {row['placed']:7,}")
    for kind, _ in ADDED_KINDS:
        table.append(f"{kind:30} {'':21} {added[kind]:7,}")
    total = sum(rows.values(), Counter())
    total["placed"] += sum(added.values())
    table.append(f"{'Total':30} {total['synthesized']:11,} {total['registers']:9,} {total['placed']:7,}")
    physical = Counter(classes[master] for master in components.values())
    table.append(f"{'tap and end cells':30} {'':21} {physical['CORE WELLTAP']:7,}")
    table.append(f"{'fill and decap':30} {'':21} {physical['CORE SPACER']:7,}")

    # RULE AND SUB-UNITS
    rule = Counter(how.get(name, "inside") for name in cells)
    table.append("")
    table.append(f"{rule['inside']:,} cells named or inside one instance, {rule['rule']:,} assigned by the rule")
    table.append(f"{rule['several']:,} reach several instances and {rule['none']:,} reach none, "
                 f"without exactly one instance that feeds them")
    for label, parent, pattern in SUB_UNITS:
        members = [name for name in cells
                   if instance_of[name] == parent and re.match(pattern, sub_unit_of[name] or "")]
        table.append(f"{label} of {parent}: {len(members):,} synthesized, "
                     f"{sum(1 for name in members if REGISTER.match(cells[name])):,} registers, "
                     f"{sum(1 for name in members if name in placed):,} placed")

    # TOTALS
    failures = []
    if total["synthesized"] != len(cells):
        failures.append(f"rows add up to {total['synthesized']:,} synthesized cells, not {len(cells):,}")
    if total["placed"] != len(placed):
        failures.append(f"rows add up to {total['placed']:,} placed cells, not {len(placed):,}")
    if expected and (total["synthesized"], total["placed"]) != expected:
        failures.append(f"totals of {total['synthesized']:,} synthesized and {total['placed']:,} placed cells "
                        f"differ from the report's {expected[0]:,} and {expected[1]:,}")
    for failure in failures:
        print(f"FAIL cells_by_unit: {failure}")
    if failures:
        return 1
    print("\n".join(table))
    print(f"CELLS PASS {len(cells):,} synthesized and {len(placed):,} placed standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
