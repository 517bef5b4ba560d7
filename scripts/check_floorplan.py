#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    """Failed items; those that signoff/pending lists as check_floorplan.ITEM stay open."""

    def __init__(self, pending, prefix="check_floorplan"):
        self.items = []
        self.open = []
        self.pending = pending
        self.prefix = prefix

    def skip(self, key, text):
        print(f"SKIP {key}: {text}")

    def check(self, ok, key, text):
        row = self.prefix + "." + key.replace(":", ".").replace("\\", "")
        if ok:
            print(f"PASS {key}: {text}")
        elif row in self.pending:
            print(f"OPEN {key}: {text} (pending: {self.pending[row]})")
            self.open.append(key)
        else:
            print(f"FAIL {key}: {text}")
            self.items.append(key)


def read_pending(paths):
    """Rows of the project's one list of open items, tb/pending or signoff/pending."""
    rows = {}
    for path in paths:
        try:
            for line in open(path):
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
        except FileNotFoundError:
            pass
    return rows


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}").split()
        settings[match.group(1)] = value[0] if len(value) == 1 else value
    slots = re.search(r"set macro_slots \{(.*?)\n\}", text, re.S)
    if slots:
        slots = slots.group(1).split()
        settings["macro_slots"] = [slots[i:i + 4] for i in range(0, len(slots), 4)]
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    kinds = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                kinds.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes, kinds


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in re.split(r";\s*\n", body.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = [v / layout["units"] for v in die]
    scale = 1.0 / layout["units"]

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            components[words[1]] = (words[2], int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4))
        else:
            components[words[1]] = (words[2], None, None, None)
    layout["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        special = "+ SPECIAL" in entry
        pins[name] = (layers, place and (int(place.group(1)) * scale, int(place.group(2)) * scale), special)
        status = re.search(r"\+ (PLACED|FIXED) \(", entry)
        layout.setdefault("pin_status", {})[name] = status.group(1) if status else None
    layout["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        # Pins come before the first property; wires follow it as points.
        connections = entry.split(" + ")[0]
        nets[name] = (re.findall(r"\( (\S+) (\S+) \)", connections), set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)))
    layout["nets"] = nets

    special_layers = defaultdict(set)
    for entry in statements(text, "SPECIALNETS"):
        name = entry.split()[1]
        special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    layout["special_layers"] = special_layers

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        rect = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if rect:
            blockages.append([int(v) * scale for v in rect.groups()])
    layout["blockages"] = blockages
    return layout


def next_scan_loads(net, loads, components, drivers):
    """SI pins and lockup latches that a net reaches, through buffers and inverters."""
    found = []
    frontier = [net]
    seen = set()
    while frontier and len(seen) < 64:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads[current]:
            master = components[inst][0]
            if pin == "SI" or pin == "D" and master.startswith("DLL"):
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and inst in drivers:
                frontier.append(drivers[inst])
    return found


def to_scan_out(inst, loads, components, drivers, scan_out_nets):
    """True where a buffer chain from this cell ends at a scan_out port."""
    for _ in range(16):
        net = drivers.get(inst)
        if net in scan_out_nets:
            return True
        if net is None or not re.match(r"(BUF|HB)", components[inst][0]) or len(loads[net]) != 1:
            return False
        inst = loads[net][0][0]
    return False


def feeds_one_flop(net, loads, components, drivers, flops, scan_out_nets):
    """True where a net reaches one flop's D alone, through up to two inverters or buffers."""
    for _ in range(3):
        functional = [(i, p) for i, p in loads[net]
                      if p != "SI" and not to_scan_out(i, loads, components, drivers, scan_out_nets)]
        if len(functional) != 1:
            return False
        inst, pin = functional[0]
        if pin == "D" and inst in flops:
            return True
        if pin != "A" or not re.match(r"(INV|BUF)", components[inst][0]) or inst not in drivers:
            return False
        net = drivers[inst]
    return False


# SPARE LIST
# Comment lines, a header, then one row an instance.
def read_spares(path):
    lines = open(path).read().splitlines()
    spares = {}
    header = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if "instance" not in header or "master" not in header:
                raise ValueError(f"{path}: no instance and master columns in the header")
            continue
        name = fields[header.index("instance")] if len(fields) == len(header) else ""
        if not name or name in spares:
            raise ValueError(f"{path}, line {number}: not a row of its own instance")
        spares[name] = fields[header.index("master")]
    if not spares:
        raise ValueError(f"{path} names no instance")
    return spares


# A listed spare must be of its listed master, with every input on a tie
# net and every output open. A listed tie may feed listed spares only.
def spare_faults(spares, components, nets):
    tie_nets = {net for net, (pins, _) in nets.items()
                if any(inst in components and components[inst][0].startswith("TIE") and pin in ("H", "L")
                       for inst, pin in pins)}
    pins_of = defaultdict(list)
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst].append((pin, net))
    faults = []
    for name, master in spares.items():
        found = components.get(name, (None,))[0]
        if found != master:
            faults.append(f"{name} is {'a ' + found if found else 'not in the layout'}, not a {master}")
            continue
        for pin, net in pins_of[name]:
            if pin in ("Y", "Q", "QN", "H", "L"):
                loads = [inst for inst, _ in nets[net][0]
                         if inst != name and not (master.startswith("TIE") and inst in spares)]
                if loads:
                    faults.append(f"{name} drives {loads[0]} through {net}")
            elif net not in tie_nets:
                faults.append(f"{name} has {pin} on {net}, which no tie cell drives")
    return faults


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed and stitched layout")
    parser.add_argument("--scan-def", required=True, help="layout after the scan swap, for utilization at the floorplan")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings, then a part's own, whose values replace them")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="utilization, in percent")
    parser.add_argument("--pending", nargs="+", default=["signoff/pending", "tb/pending"])
    parser.add_argument("--row", default="check_floorplan", help="name of this layout's rows in the pending list")
    parser.add_argument("--pins-from", help="a part's pin list (scripts/pin_places.py): every signal pin must "
                        "stand exactly there, fixed")
    parser.add_argument("--final", action="store_true",
                        help="a routed and filled layout, whose halo blockages were taken out before the fill")
    parser.add_argument("--spares", help="spare list of the layout: its flops belong on no chain and take no scan "
                        "enable")
    args = parser.parse_args()

    failures = Failures(read_pending(args.pending), args.row)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes, kinds = read_lef_sizes(args.lef_dir)
    macro_masters = set(args.macros.split())
    layout = read_def(args.def_path)
    scan_layout = read_def(args.scan_def)
    margin = float(settings["core_margin"])
    spares = {}
    if args.spares is not None:
        try:
            spares = read_spares(args.spares)
        except (OSError, ValueError) as error:
            failures.check(False, "spare_list", f"cannot read the spare list: {error}")

    def core_of(die):
        return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]

    # UTILIZATION AT THE FLOORPLAN
    core = core_of(scan_layout["die"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in scan_layout["components"].values():
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["core_utilization"])
    failures.check(abs(utilization - target) <= args.tolerance, "utilization",
                   f"{utilization:.2f}% of the core after the scan swap, target {target:.1f}% +- {args.tolerance}")

    # OUTLINE
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(abs(aspect / float(settings["die_aspect"]) - 1) <= 0.01, "outline",
                   f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1")
    core = core_of(die)
    failures.check(core == core_of(scan_layout["die"]), "outline_frozen", "placed die equals the floorplan's")

    # MACROS
    components = layout["components"]
    macros = {name: c for name, c in components.items() if c[0] in macro_masters}
    expected = len(settings["macro_slots"])
    failures.check(len(macros) == expected, "macro_count", f"{len(macros)} macros, {expected} expected")
    boxes = {name: macro_box(c, sizes) for name, c in macros.items()}
    location = {name: (c[1] + sizes[c[0]][0] / 2, c[2] + sizes[c[0]][1] / 2)
                for name, c in components.items() if c[1] is not None}

    # Nets of up to 32 pins tell where a macro's logic sits; clocks, resets and
    # ties reach everywhere and are left out.
    cells_of_macro = defaultdict(list)
    for pins, _ in layout["nets"].values():
        if len(pins) > 32:
            continue
        names = {inst for inst, _ in pins}
        touched = [n for n in names if n in macros]
        for macro in touched:
            cells_of_macro[macro] += [n for n in names if n not in macros and n != "PIN" and n in location]

    halo_pin = float(settings["macro_halo_pin"])
    halo_back = float(settings["macro_halo_back"])
    halo_end = float(settings["macro_halo_end"])
    halo_boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        box = boxes[name]
        legal = orient in ("N", "FN")
        failures.check(legal, f"orientation:{name}", ORIENT_NAMES.get(orient, orient))
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        failures.check(inside, f"inside_core:{name}", f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        if not legal:
            continue
        pin_x = box[0] if orient == "N" else box[2]
        facing = -1 if orient == "N" else 1
        cells = cells_of_macro[name]
        if cells:
            mean_x = sum(location[c][0] for c in cells) / len(cells)
            failures.check((mean_x - (box[0] + box[2]) / 2) * facing > 0, f"pins_face_logic:{name}",
                           f"pin edge at x {pin_x:.1f}, its {len(cells)} cells centred at x {mean_x:.1f}")
        else:
            failures.check(False, f"pins_face_logic:{name}", "no cell connects to the macro")
        room = (core[2] - pin_x) if facing > 0 else (pin_x - core[0])
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = (other_box[0] - pin_x) if facing > 0 else (pin_x - other_box[2])
            if gap >= -1e-6:
                room = min(room, gap)
        failures.check(room >= 2 * halo_pin, f"pin_channel:{name}", f"{room:.1f} um free before the pin edge")
        west = halo_pin if orient == "N" else halo_back
        east = halo_back if orient == "N" else halo_pin
        halo = [box[0] - west, box[1] - halo_end, box[2] + east, box[3] + halo_end]
        halo_boxes.append(halo)
        band = halo_pin - halo_back - 0.3
        covered = any(b[2] - b[0] >= band and b[1] <= halo[1] + 1e-3 and b[3] >= halo[3] - 1e-3 and
                      (b[2] <= box[0] + 1e-3 and b[0] >= halo[0] - 1e-3 if orient == "N" else
                       b[0] >= box[2] - 1e-3 and b[2] <= halo[2] + 1e-3)
                      for b in layout["blockages"])
        if args.final:
            failures.skip(f"halo:{name}", "the flow takes the halo blockages out before the fill")
        else:
            failures.check(covered, f"halo:{name}", f"placement blockage along the pin edge, {band:.1f} um or more")

    overlaps = [(a, b) for a in boxes for b in boxes if a < b and
                boxes[a][0] < boxes[b][2] - 1e-6 and boxes[b][0] < boxes[a][2] - 1e-6 and
                boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    failures.check(not overlaps, "macro_overlap", f"{len(overlaps)} overlapping pairs")

    intruders = 0
    cell_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master in macro_masters or x is None:
            continue
        width, height = sizes[master]
        cell_area += width * height
        if kinds.get(master, "").startswith("CORE WELLTAP"):
            continue
        # Fill goes into the halos once their blockages are out.
        if args.final and master.startswith("FILLER"):
            continue
        cx, cy = x + width / 2, y + height / 2
        if any(h[0] < cx < h[2] and h[1] < cy < h[3] for h in halo_boxes):
            intruders += 1
    failures.check(intruders == 0, "keepout", f"{intruders} cells centred in a macro halo")

    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    halo_area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in halo_boxes) - macro_area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - macro_area - halo_area
    print(f"INFO density: {cell_area:.0f} um2 of cells and taps in {free_area:.0f} um2 left after macros and halos "
          f"({100 * cell_area / free_area:.1f}%); placed utilization {100 * (cell_area + macro_area) / core_area:.1f}%")

    # UTILIZATION WITH AND WITHOUT SPARES
    # Fill and decap are left out, so that a final layout compares with the
    # floorplan's figure.
    if spares:
        used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                   if not re.match(r"(FILLER|DECAP)", c[0]))
        spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1]
                         for name in spares if name in components)
        print(f"INFO utilization: {100 * (used - spare_area) / core_area:.2f}% of the core without the "
              f"{len(spares)} listed spares, {100 * used / core_area:.2f}% with their {spare_area:.1f} um2; "
              f"{utilization:.2f}% at the floorplan after the scan swap")

    # PIN SIDES
    sides = {"left": [r"fe_re_", r"fe_rst_n$"], "right": [r"fab_so_", r"fab_si_", r"fab_db_", r"fab_rst_n$"]}
    misplaced = []
    for name, (layers, place, special) in layout["pins"].items():
        if special:
            continue
        bare = name.replace("\\", "")
        side = next((s for s, patterns in sides.items() if any(re.match(p, bare) for p in patterns)), "bottom")
        if place is None:
            misplaced.append(f"{bare} unplaced")
            continue
        x, y = place
        distance = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        actual = min(distance, key=distance.get)
        if actual != side:
            misplaced.append(f"{bare} on {actual}, not {side}")
    failures.check(not misplaced, "pin_sides", f"{len(misplaced)} pins off their side {misplaced[:5]}")

    # PINS OF ANOTHER PART
    # A part that drops into another's place keeps every signal pin where
    # that part's list has it, on its layer and fixed.
    if args.pins_from:
        moved = []
        listed = 0
        for line in open(args.pins_from):
            if line.startswith("#") or not line.strip():
                continue
            name, layer, _, _, _, _, x, y, _ = line.split()
            listed += 1
            entry = layout["pins"].get(name)
            if entry is None:
                moved.append(f"{name} missing")
                continue
            layers, place, _ = entry
            expected = (int(x) / 1000.0, int(y) / 1000.0)
            if place is None or abs(place[0] - expected[0]) > 1e-6 or abs(place[1] - expected[1]) > 1e-6 \
                    or layers != [layer] or layout["pin_status"].get(name) != "FIXED":
                moved.append(f"{name} at {place} on {layers} {layout['pin_status'].get(name)}, listed at {expected} on {layer}")
        signal = sum(1 for _, (_, _, special) in layout["pins"].items() if not special)
        failures.check(not moved and listed == signal, "pins_fixed",
                       f"{listed} listed, {signal} signal pins in the layout, {len(moved)} not where listed {moved[:3]}")

    # ROUTING LAYERS
    signal_top = settings["signal_layers"][-1]
    clock_top = settings["clock_layers"][-1]
    power = settings["power_layers"]
    failures.check(signal_top == "M7" and clock_top == "M7", "signal_layers",
                   f"signals to {signal_top}, clocks to {clock_top}")
    failures.check(sorted(power) == ["M8", "M9"], "power_layers", f"power only layers {power}")
    high = LAYER_ORDER.index("M8")
    signal_high = [n for n, (_, layers) in layout["nets"].items() if any(LAYER_ORDER.index(l) >= high for l in layers)]
    pin_high = [n for n, (layers, _, special) in layout["pins"].items()
                if not special and any(LAYER_ORDER.index(l) >= high for l in layers)]
    failures.check(not signal_high and not pin_high, "signals_below_m8",
                   f"{len(signal_high)} nets and {len(pin_high)} pins on M8 or M9")
    supply_high = {n: layers for n, layers in layout["special_layers"].items() if layers & {"M8", "M9"}}
    failures.check(set(supply_high) <= {"VDD", "VSS"}, "m8_m9_power_only", f"special nets on M8 and M9: {sorted(supply_high)}")

    # SCAN CHAINS
    driver_net = {}
    loads = defaultdict(list)
    for net, (pins, _) in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y", "H", "L"):
                driver_net[inst] = net
            else:
                loads[net].append((inst, pin))
    port_net = {pin: net for net, (pins, _) in layout["nets"].items() for inst, pin in pins if inst == "PIN"}
    flops = {n for n, c in components.items() if c[0].startswith("SDFH") and n not in spares}
    scan_out_nets = {net for pin, net in port_net.items() if pin.replace("\\", "").startswith("scan_out")}
    chained = set()
    lengths = []
    bad_ends = []
    chain_count = 0
    for index in range(64):
        net = port_net.get(f"scan_in[{index}]") or port_net.get(f"scan_in\\[{index}\\]")
        if net is None:
            continue
        length = 0
        last = None
        seen = set()
        while True:
            step = next_scan_loads(net, loads, components, driver_net)
            if len(step) != 1:
                break
            inst, pin = step[0]
            if inst in seen:
                break
            seen.add(inst)
            if pin == "SI":
                length += 1
                chained.add(inst)
                last = inst
            net = driver_net.get(inst)
            if net is None:
                break
        if length == 0:
            continue
        chain_count += 1
        lengths.append(length)
        if feeds_one_flop(driver_net[last], loads, components, driver_net, flops, scan_out_nets):
            bad_ends.append(last)
    limit = int(settings["scan_chains"])
    failures.check(0 < chain_count <= limit, "chain_count", f"{chain_count} chains, at most {limit}")
    if spares:
        spare_flops = {n for n in spares if components.get(n, ("",))[0].startswith("SDFH")}
        failures.check(chained - spare_flops == flops, "chain_cover", f"{len(chained - spare_flops)} of {len(flops)} scan flops on a "
                       f"chain, {len(flops - chained)} off the chains and not listed {sorted(flops - chained)[:3]}")
        failures.check(not chained & spare_flops, "spares_off_chains",
                       f"{len(spare_flops - chained)} of {len(spare_flops)} listed spare flops on no chain "
                       f"{sorted(chained & spare_flops)[:3]}")
        faults = spare_faults(spares, components, layout["nets"])
        failures.check(not faults, "spare_cells", f"{len(spares)} listed, {len(faults)} with a connection other "
                       f"than their ties {faults[:3]}")
    else:
        failures.check(chained == flops, "chain_cover", f"{len(chained)} of {len(flops)} scan flops on a chain")
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(lengths) - min(lengths)
        failures.check(spread <= max(4, 0.02 * mean), "chain_balance",
                       f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}")
    failures.check(not bad_ends, "chain_ends", f"{len(bad_ends)} chains end on a flop that only feeds another flop {bad_ends[:3]}")

    # SCAN ENABLE
    # The repair builds scan_en's tree from buffers and inverter pairs; every
    # SE pin must see scan_en itself, not its complement.
    enable_pins = set()
    inverted_pins = set()
    seen = set()
    frontier = [(port_net.get("scan_en"), 0)]
    while frontier:
        net, parity = frontier.pop()
        if net is None or (net, parity) in seen:
            continue
        seen.add((net, parity))
        for inst, pin in loads[net]:
            master = components[inst][0]
            if pin == "SE":
                (inverted_pins if parity else enable_pins).add(inst)
            elif pin == "A" and re.match(r"(BUF|HB)", master):
                frontier.append((driver_net.get(inst), parity))
            elif pin == "A" and master.startswith("INV"):
                frontier.append((driver_net.get(inst), 1 - parity))
    wanted = {n for n, c in components.items() if c[0].startswith(("SDFH", "ICG")) and n not in spares}
    taken = (enable_pins | inverted_pins) & set(spares)
    failures.check(enable_pins == wanted and not inverted_pins, "scan_enable",
                   f"{len(enable_pins & wanted)} of {len(wanted)} scan flops and clock gates take SE from scan_en, "
                   f"{len(inverted_pins)} its complement" + (f", {len(taken)} listed spares" if spares else ""))

    verdict = "FAIL" if failures.items else "OPEN" if failures.open else "PASS"
    print(f"CHECK_FLOORPLAN {verdict}: {len(failures.items)} failed {failures.items[:8]}, {len(failures.open)} open")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
