#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]


class Unreadable(Exception):
    pass


class Port:
    def __init__(self, direction, bits):
        self.direction = direction
        self.bits = bits          # None for a scalar, else the set of indices


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def add_bit(ports, name, direction, label, faults):
    prefix = f"{label} " if label else ""
    base, index = split_bit(name)
    port = ports.setdefault(base, Port(direction, None if index is None else set()))
    if port.direction != direction:
        faults.append(f"{prefix}direction: {name} is {direction}, other bits of {base} are {port.direction}")
    if (index is None) != (port.bits is None):
        faults.append(f"{prefix}width: {base} is both a bus and a scalar")
    elif index is not None:
        if index in port.bits:
            faults.append(f"{prefix}name: {name} appears twice")
        port.bits.add(index)


def span(bits):
    if bits is None:
        return "scalar"
    if bits == set(range(min(bits), max(bits) + 1)):
        return f"[{max(bits)}:{min(bits)}], {len(bits)} bits"
    return f"{len(bits)} scattered bits"


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    heads = [m for m in re.finditer(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)]
    if len(heads) != 1:
        raise Unreadable(f"{path}: {len(heads)} modules named {top}")
    start = heads[0].end()
    close = text.index(";", start)
    header = text[start:close].strip()
    if not header.endswith(")"):
        raise Unreadable(f"{path}: port list of {top} does not end in ')'")
    listed = [name.strip() for name in header[:-1].split(",")]
    ports = {}
    position = close + 1
    while True:
        end = text.index(";", position)
        statement = " ".join(text[position:end].split())
        line = text.count("\n", 0, position) + 1
        if not re.match(r"(input|output|inout)\b", statement):
            break
        match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w$]+(?:\s*,\s*[\w$]+)*)", statement)
        if not match:
            raise Unreadable(f"{path}:{line}: unparsed port declaration '{statement}'")
        direction, msb, lsb, names = match.groups()
        for name in [n.strip() for n in names.split(",")]:
            if name in ports:
                raise Unreadable(f"{path}:{line}: {name} declared twice")
            bits = None if msb is None else set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
            ports[name] = Port(direction, bits)
        position = end + 1
    if sorted(listed) != sorted(ports):
        missing = sorted(set(listed) ^ set(ports))
        raise Unreadable(f"{path}: port list and declarations of {top} differ in {missing[:5]}")
    return ports


# LIBERTY
LIBERTY_GROUP = re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^"(){};])*)\)\s*([{;])')
LIBERTY_SIMPLE = re.compile(r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;"{}\n]+?)\s*;')
LIBERTY_SPACE = re.compile(r'(?:\s+|/\*.*?\*/|\\\n)+', re.S)


def read_liberty(path):
    text = open(path).read()
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    line = 1
    while True:
        gap = LIBERTY_SPACE.match(text, position)
        if gap:
            line += text.count("\n", position, gap.end())
            position = gap.end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{line}: '}}' closes no group")
            stack.pop()
            position += 1
            continue
        match = LIBERTY_GROUP.match(text, position) or LIBERTY_SIMPLE.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unparsed line '{text[position:text.find(chr(10), position)].strip()[:80]}'")
        if match.re is LIBERTY_GROUP:
            kind, arguments, opener = match.groups()
            if opener == "{":
                name = arguments.split(",")[0].strip().strip('"')
                group = {"type": kind, "name": name, "attributes": {}, "groups": [], "line": line}
                stack[-1]["groups"].append(group)
                stack.append(group)
        else:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
        line += text.count("\n", position, match.end())
        position = match.end()
    if len(stack) != 1:
        raise Unreadable(f"{path}: group {stack[-1]['type']}({stack[-1]['name']}) is never closed")
    return root


def liberty_ports(path, top):
    root = read_liberty(path)
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            try:
                width, first, last = (int(group["attributes"][key]) for key in ("bit_width", "bit_from", "bit_to"))
            except (KeyError, ValueError):
                raise Unreadable(f"{path}:{group['line']}: type {group['name']} lacks a whole bit_width, bit_from or bit_to")
            types[group["name"]] = (width, first, last)
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["name"] == top]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    ports, supplies, faults = {}, [], []
    for group in cells[0]["groups"]:
        where = f"{path}:{group['line']}"
        if group["type"] == "pg_pin":
            supplies.append(group["name"])
        elif group["type"] == "pin":
            add_bit(ports, group["name"], group["attributes"].get("direction", "none"), "", faults)
        elif group["type"] == "bus":
            direction = group["attributes"].get("direction", "none")
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{where}: bus {group['name']} has no type group ({bus_type})")
            width, first, last = types[bus_type]
            bits = set(range(min(first, last), max(first, last) + 1))
            if len(bits) != width:
                faults.append(f"width: {group['name']} type {bus_type} gives bit_width {width} for [{first}:{last}]")
            ports[group["name"]] = Port(direction, bits)
            for pin in group["groups"]:
                if pin["type"] != "pin":
                    continue
                base, index = split_bit(pin["name"])
                if base != group["name"] or index not in bits:
                    faults.append(f"width: pin {pin['name']} lies outside bus {group['name']} [{first}:{last}]")
                if pin["attributes"].get("direction", direction) != direction:
                    faults.append(f"direction: pin {pin['name']} differs from its bus")
    return ports, supplies, faults


# LEF
def lef_tokens(path):
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            yield number, token


def read_lef(path, top):
    tokens = list(lef_tokens(path))
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position][1] != ";":
            words.append(tokens[position][1])
            position += 1
        if position == len(tokens):
            raise Unreadable(f"{path}: statement {' '.join(words[:4])} has no ';'")
        position += 1
        return words

    def fault(message):
        line = tokens[min(position, len(tokens) - 1)][0]
        raise Unreadable(f"{path}:{line}: {message}")

    macro = None
    pins = {}
    while position < len(tokens):
        line, word = tokens[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            statement()
        elif word == "UNITS":
            position += 1
            while tokens[position][1] != "END":
                statement()
            position += 2
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1][1] == "LIBRARY":
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1][1]
            position += 2
            current = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}}
            while tokens[position][1] != "END":
                line, word = tokens[position]
                if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"):
                    statement()
                elif word == "SIZE":
                    words = statement()
                    if len(words) != 4 or words[2] != "BY":
                        fault(f"unparsed SIZE {' '.join(words)}")
                    current["size"] = (float(words[1]), float(words[3]))
                elif word == "ORIGIN":
                    words = statement()
                    current["origin"] = (float(words[1]), float(words[2]))
                elif word == "PIN":
                    pin_name = tokens[position + 1][1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (tokens[position][1] == "END" and tokens[position + 1][1] == pin_name):
                        word = tokens[position][1]
                        if word == "DIRECTION":
                            pin["direction"] = " ".join(statement()[1:]).lower()
                        elif word == "USE":
                            pin["use"] = statement()[1]
                        elif word in ("SHAPE", "MUSTJOIN", "NETEXPR", "TAPERRULE", "PROPERTY") or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            position += 1
                            layer = None
                            while tokens[position][1] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT":
                                    values = words[3:] if words[1] == "MASK" else words[1:]
                                    if len(values) != 4 or layer is None:
                                        fault(f"unparsed RECT {' '.join(words)}")
                                    pin["shapes"].append((layer, tuple(float(v) for v in values)))
                                elif words[0] in ("POLYGON", "VIA", "CLASS", "WIDTH"):
                                    fault(f"pin {pin_name}: {words[0]} in a port is not handled")
                                else:
                                    fault(f"unparsed port statement {' '.join(words)}")
                            position += 1
                        else:
                            fault(f"unparsed pin statement {word}")
                    position += 2
                    if pin_name in current["pins"]:
                        fault(f"pin {pin_name} appears twice")
                    current["pins"][pin_name] = pin
                elif word == "OBS":
                    position += 1
                    while tokens[position][1] != "END":
                        words = statement()
                        if words[0] not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH"):
                            fault(f"unparsed obstruction statement {' '.join(words)}")
                    position += 1
                else:
                    fault(f"unparsed macro statement {word}")
            if tokens[position + 1][1] != name:
                fault(f"macro {name} ends as {tokens[position + 1][1]}")
            position += 2
            if name == top:
                if macro is not None:
                    fault(f"macro {top} appears twice")
                macro = current
        else:
            fault(f"unparsed statement {word}")
    if macro is None:
        raise Unreadable(f"{path}: no macro {top}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: macro {top} has no SIZE")
    return macro


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = die = None
    declared = None
    body = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = values
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                body.append((number, line))
        else:
            raise Unreadable(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the PINS section")

    pins = {}
    text = "".join(line for _, line in body)
    next_line = body[0][0] if body else 0
    for statement in text.split(";"):
        leading = statement[:len(statement) - len(statement.lstrip())]
        line = next_line + leading.count("\n")
        next_line += statement.count("\n")
        if not statement.strip():
            continue
        parts = [part.split() for part in statement.split("+")]
        if parts[0][:1] != ["-"] or len(parts[0]) != 2:
            raise Unreadable(f"{path}:{line}: unparsed pin '{' '.join(parts[0])}'")
        name = parts[0][1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layers = []
        for words in parts[1:]:
            keyword = words[0] if words else ""
            if keyword in ("NET", "SPECIAL"):
                continue
            if keyword == "PORT":
                if layers:
                    raise Unreadable(f"{path}:{line}: {name} has a shape without a placement")
            elif keyword == "DIRECTION":
                pin["direction"] = " ".join(words[1:]).lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                values = [float(v) for v in re.findall(r"-?\d+", " ".join(words[2:]))]
                if len(values) != 4 or "MASK" in words or "SPACING" in words or "DESIGNRULEWIDTH" in words:
                    raise Unreadable(f"{path}:{line}: unparsed layer of {name} '{' '.join(words)}'")
                layers.append((words[1], values))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words[1:]))
                if not match or match.group(3) not in ORIENTATIONS:
                    raise Unreadable(f"{path}:{line}: unparsed placement of {name} '{' '.join(words)}'")
                x, y = float(match.group(1)), float(match.group(2))
                turn = ORIENTATIONS[match.group(3)]
                for layer, (x1, y1, x2, y2) in layers:
                    a, b = turn(x1, y1)
                    c, d = turn(x2, y2)
                    pin["shapes"].append((layer, tuple(v / units for v in
                                                       (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d)))))
                layers = []
            else:
                raise Unreadable(f"{path}:{line}: unparsed pin statement of {name} '{' '.join(words)}'")
        if layers:
            raise Unreadable(f"{path}:{line}: {name} has a shape without a placement")
        if name in pins:
            raise Unreadable(f"{path}:{line}: pin {name} appears twice")
        pins[name] = pin
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return [v / units for v in die], pins


# EDGES
def edge_of(box, outline, grid=0.0005):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    edges = [edge for edge, touches in [("west", abs(x1 - left) < grid), ("east", abs(x2 - right) < grid),
                                        ("south", abs(y1 - bottom) < grid), ("north", abs(y2 - top) < grid)] if touches]
    return "+".join(edges) if edges else "inside"


def pin_places(pin, outline):
    return sorted({(edge_of(box, outline), layer) for layer, box in pin["shapes"]})


# The floorplan names each edge's ports as 'set west_ports [get_ports {...}]'.
def read_port_groups(path):
    groups = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(west|east|south|north)_ports\s+\[get_ports\s+\{([^}]*)\}\]", line)
        if match:
            groups[match.group(1)] = match.group(2).split()
    if not groups:
        raise Unreadable(f"{path}: no port groups by edge")
    return groups


def planned_edges(name, groups):
    return [edge for edge, patterns in groups.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(pin_layer_horizontal|pin_layer_vertical)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    if len(values) != 2:
        raise Unreadable(f"{path}: no pin_layer_horizontal or pin_layer_vertical")
    return values


# COMPARISON
def compare_ports(label, reference, other, faults):
    for name in sorted(set(reference) - set(other)):
        faults.append(f"{label} name: {name} is missing")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"{label} name: {name} is not a netlist port")
    for name in sorted(set(reference) & set(other)):
        mine, theirs = reference[name], other[name]
        if mine.direction != theirs.direction:
            faults.append(f"{label} direction: {name} is {theirs.direction}, the netlist has {mine.direction}")
        if mine.bits != theirs.bits:
            detail = ""
            if mine.bits is not None and theirs.bits is not None:
                lacking = sorted(mine.bits - theirs.bits)
                extra = sorted(theirs.bits - mine.bits)
                detail = "".join([f", lacks {lacking[:8]}" if lacking else "", f", adds {extra[:8]}" if extra else ""])
            faults.append(f"{label} width: {name} is {span(theirs.bits)}, the netlist has {span(mine.bits)}{detail}")


def main():
    parser = argparse.ArgumentParser(description="Pins of the hand-off LEF and Liberty against the final netlist and the placed pins.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--top", default="psrx")
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers")
    parser.add_argument("--floorplan", required=True, help="floorplan script with the port groups by edge")
    parser.add_argument("--swap", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the hand-off file NAME")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    files = {name: os.path.join(args.handoff, name) for name in
             [f"{args.top}.v", f"{args.top}.lef", f"{args.top}.def"] + [f"{args.top}_{c}.lib" for c in CORNERS]}
    for swap in args.swap:
        name, _, path = swap.partition("=")
        if name not in files:
            parser.error(f"--swap names no hand-off file: {name}")
        files[name] = path

    lines = []
    faults = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    missing = [f"{name} ({path})" for name, path in files.items() if not os.path.isfile(path)]
    for name in missing:
        faults.append(f"missing: {name}")

    readable = not missing
    if readable:
        try:
            netlist = read_netlist(files[f"{args.top}.v"], args.top)
            outline, def_pins = read_def_pins(files[f"{args.top}.def"])
            macro = read_lef(files[f"{args.top}.lef"], args.top)
            libraries = {corner: liberty_ports(files[f"{args.top}_{corner}.lib"], args.top) for corner in CORNERS}
            layers = read_settings(args.settings)
            groups = read_port_groups(args.floorplan)
        except (Unreadable, ValueError, IndexError, OSError) as error:
            faults.append(f"cannot read {error}")
            readable = False

    if readable:
        bits = sum(1 if port.bits is None else len(port.bits) for port in netlist.values())
        say(f"netlist {files[args.top + '.v']}: {len(netlist)} ports, {bits} bits")

        # Placed pins against the netlist and the plan
        def_ports = {}
        def_supplies = []
        for name, pin in def_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                def_supplies.append(name)
            else:
                add_bit(def_ports, name, pin["direction"], "def", faults)
        compare_ports("def", netlist, def_ports, faults)
        for name, pin in sorted(def_pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edges = planned_edges(name, groups)
            if len(edges) != 1:
                faults.append(f"def plan: {name} falls in {len(edges)} port groups of the floorplan")
                continue
            edge = edges[0]
            layer = layers["pin_layer_horizontal"] if edge in ("west", "east") else layers["pin_layer_vertical"]
            if pin_places(pin, outline) != [(edge, layer)]:
                faults.append(f"def plan: {name} placed at {pin_places(pin, outline)}, planned on the {edge} edge on {layer}")
        say(f"def {files[args.top + '.def']}: {len(def_pins) - len(def_supplies)} signal pins, supplies {' '.join(sorted(def_supplies))}")

        # LEF against the netlist and the placed pins
        width, height = macro["size"]
        ox, oy = macro["origin"]
        lef_outline = [ox, oy, ox + width, oy + height]
        die_size = (outline[2] - outline[0], outline[3] - outline[1])
        if abs(width - die_size[0]) > 0.0005 or abs(height - die_size[1]) > 0.0005:
            faults.append(f"lef size: {width} x {height} um, the die is {die_size[0]} x {die_size[1]} um")
        lef_ports = {}
        lef_supplies = []
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                lef_supplies.append(name)
                continue
            add_bit(lef_ports, name, pin["direction"], "lef", faults)
            if not pin["shapes"]:
                faults.append(f"lef shape: {name} has no port shape")
            elif name in def_pins and pin_places(pin, lef_outline) != pin_places(def_pins[name], outline):
                lef = ", ".join(f"{e} on {l}" for e, l in pin_places(pin, lef_outline))
                placed = ", ".join(f"{e} on {l}" for e, l in pin_places(def_pins[name], outline))
                faults.append(f"lef edge/layer: {name} is {lef} in the LEF, placed {placed}")
        compare_ports("lef", netlist, lef_ports, faults)
        if sorted(lef_supplies) != sorted(def_supplies):
            faults.append(f"lef supplies: {sorted(lef_supplies)}, the DEF has {sorted(def_supplies)}")
        say(f"lef {files[args.top + '.lef']}: {len(macro['pins']) - len(lef_supplies)} signal pins, "
            f"supplies {' '.join(sorted(lef_supplies))}, outline {width} x {height} um")

        counts = {}
        for source, pins, frame in [("def", def_pins, outline), ("lef", macro["pins"], lef_outline)]:
            for pin in pins.values():
                if pin["use"] not in ("POWER", "GROUND"):
                    for place in pin_places(pin, frame):
                        counts.setdefault(place, {"def": 0, "lef": 0})[source] += 1
        say(f"{'edge':<8} {'layer':<6} {'def':>5} {'lef':>5}")
        for (edge, layer), count in sorted(counts.items()):
            say(f"{edge:<8} {layer:<6} {count['def']:>5} {count['lef']:>5}")

        # Liberty of each corner against the netlist
        for corner in CORNERS:
            ports, supplies, own_faults = libraries[corner]
            label = f"{args.top}_{corner}.lib"
            faults.extend(f"{label} {fault}" for fault in own_faults)
            if sorted(supplies) != sorted(lef_supplies):
                faults.append(f"{label} supplies: {sorted(supplies)}, the LEF has {sorted(lef_supplies)}")
            compare_ports(label, netlist, ports, faults)
            buses = sum(1 for port in ports.values() if port.bits is not None)
            say(f"liberty {files[args.top + '_' + corner + '.lib']}: {len(ports)} ports, {buses} buses, supplies {' '.join(sorted(supplies))}")

    for fault in faults:
        say(f"FAIL {fault}")
    say("CHECK FAIL" if faults else "CHECK PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
