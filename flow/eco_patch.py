#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            bits = [None]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = range(low, high + 1)
            for name in names.replace(" ", "").split(","):
                ports = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                (self.inputs if kind == "input" else self.outputs).update(ports)
        # A port that write_verilog assigns from a net makes that net an
        # output too.
        for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            if port.lstrip("\\") in self.outputs:
                self.outputs.add(net.lstrip("\\"))
        body_re = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
        for master, name, body in body_re.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))

    def is_register(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def cone(self, net, cells, bound):
        """Combinational cells behind net, and the registers and ports where it stops."""
        stack = [net]
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None:
                bound.add(("port", net))
                continue
            name, _ = source
            if self.is_register(name):
                bound.add(("register", name))
                continue
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if not self.is_output(master, pin) and input_net:
                    stack.append(input_net)


def base_name(name):
    return re.sub(r"\$.*$", "", name)


# Registers are paired by name between the new synthesis and the routed
# netlist. Every endpoint whose cone reaches a changed register takes that
# cone from the new synthesis, and the old cones that drive nothing then
# are removed.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--chains", required=True, help="scan chains of the start database")
    parser.add_argument("--changed", required=True, help="regular expression of the changed registers")
    parser.add_argument("--swap", required=True, help="pairs of flop and scan flop masters")
    parser.add_argument("--inserted", default="scan_lockup_", help="registers that only the layout has")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--removed", required=True, help="sign-off list of the removed start cells")
    args = parser.parse_args()

    new = Netlist(args.synth)
    old = Netlist(args.routed)
    swap = dict(zip(args.swap.split()[0::2], args.swap.split()[1::2]))
    changed_re = re.compile(args.changed)

    # REGISTER PAIRS
    # A register of one bit that became a vector keeps its old name for bit 0.
    old_by_base = {base_name(name): name for name in old.cells if old.is_register(name)}

    def old_register(name):
        base = base_name(name)
        if base in old_by_base:
            return old_by_base[base]
        if base.endswith("[0]") and base[:-3] in old_by_base:
            return old_by_base[base[:-3]]
        return None

    new_registers = [name for name in new.cells if new.is_register(name)]
    pairs = {name: old_register(name) for name in new_registers}
    added = [name for name, pair in pairs.items() if pair is None]
    twins = {}
    for name in added:
        base = base_name(name)
        for match in re.finditer(r"\[1\]", base):
            candidate = old_register(base[:match.start()] + "[0]" + base[match.end():])
            if candidate:
                twins[name] = candidate
                break
        if name not in twins:
            sys.exit(f"eco_patch: no twin in the start database for the new register {name}")
    unpaired = {name for name in set(old_by_base.values()) - set(pairs.values()) if not re.match(args.inserted, name)}
    if unpaired:
        sys.exit(f"eco_patch: registers of the start database missing from the new synthesis: {sorted(unpaired)[:10]}")

    # CHANGED ENDPOINTS
    # An endpoint is a data or enable pin of a register, macro or clock gate.
    sources_new = {name for name in new_registers if changed_re.search(name)}
    sources_old = {pairs[name] for name in sources_new if pairs[name]}
    by_pair = {pair: name for name, pair in pairs.items() if pair}

    def endpoints(netlist, name):
        master, pins = netlist.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if net and not netlist.is_output(master, pin) and pin not in CLOCK_PINS]

    def reaches(netlist, net, sources, cells=None):
        cells = set() if cells is None else cells
        bound = set()
        netlist.cone(net, cells, bound)
        return any(kind == "register" and other in sources for kind, other in bound)

    changed = set()
    copied = set()
    for name in new_registers:
        for pin, net in endpoints(new, name):
            cells = set()
            hit = reaches(new, net, sources_new, cells)
            if hit or name in sources_new:
                changed.add((name, pin))
                copied |= cells
    for name in old_by_base.values():
        if name not in by_pair:
            continue
        for pin, net in endpoints(old, name):
            if pin in SCAN_PINS:
                continue
            if reaches(old, net, sources_old) and (by_pair[name], pin) not in changed:
                new_net = new.cells[by_pair[name]][1][pin]
                cells = set()
                new.cone(new_net, cells, set())
                changed.add((by_pair[name], pin))
                copied |= cells
    changed_ports = []
    for port in sorted(new.outputs):
        cells = set()
        if reaches(new, port, sources_new, cells):
            changed_ports.append(port)
            copied |= cells

    # NETS
    # Nets that a copied cell drives are new. The others are the outputs of
    # registers, found by the register's name, or input ports.
    net_names = {}

    def net_of(net):
        source = new.driver.get(net)
        if source is None:
            if net not in new.inputs:
                sys.exit(f"eco_patch: net {net} has no driver and is not an input port")
            return f"[eco_input_net {{{net}}}]"
        name, pin = source
        if name in copied:
            if net not in net_names:
                net_names[net] = f"{args.prefix}n{len(net_names)}"
            return f"[eco_net {net_names[net]}]"
        if not new.is_register(name):
            sys.exit(f"eco_patch: {net} comes from {name}, which is neither copied nor a register")
        target = pairs[name] or name
        return f"[eco_register_net {{{target}}} {pin}]"

    lines = []
    cell_names = {}
    for index, name in enumerate(sorted(copied)):
        cell_names[name] = f"{args.prefix}c{index}"

    # SCAN ORDER OF THE NEW REGISTERS
    # A new register follows its twin in the twin's chain. A new first stage
    # of a synchronizer follows its twin's second stage instead, and its own
    # second stage follows it, so that a first stage feeds nothing but its
    # second stage.
    chain_of = {}
    successor = {}
    chain_text = open(args.chains).read().splitlines()
    current = []
    chain_lists = []
    for line in chain_text:
        if line.startswith("chain "):
            current = []
            chain_lists.append((line, current))
        else:
            current.append(line.strip().replace("\\", ""))
    for header, members in chain_lists:
        for index, member in enumerate(members):
            chain_of[member] = header
            successor[member] = members[index + 1] if index + 1 < len(members) else None
    second_stage = {}
    for name in added:
        loads = new.loads.get(new.cells[name][1].get("QN"), [])
        while len(loads) == 1 and new.cells[loads[0][0]][0].startswith(("INV", "BUF")):
            loads = new.loads.get(new.cells[loads[0][0]][1]["Y"], [])
        if len(loads) == 1 and loads[0][1] == "D" and loads[0][0] in twins:
            second_stage[name] = loads[0][0]
    after = {}
    for name in sorted(added):
        if name in second_stage:
            after[name] = twins[second_stage[name]]
            after[second_stage[name]] = name
        elif name not in after:
            after[name] = twins[name]
    order = []
    placed = set()

    def place(name):
        if name in placed:
            return
        if after[name] in after:
            place(after[name])
        order.append(name)
        placed.add(name)

    for name in sorted(added):
        place(name)

    # The scan load of an old register is the load pin of its output from
    # which the next member of its chain is reached.
    def scan_load(register):
        target = successor[register]
        qn = old.cells[register][1]["QN"]
        for load, pin in old.loads[qn]:
            frontier = [(load, pin)]
            seen = set()
            while frontier:
                cell, cell_pin = frontier.pop()
                if cell == target and cell_pin == "SI":
                    return load, pin
                if target is None and cell in old.outputs:
                    return load, pin
                if cell in seen or cell not in old.cells or old.is_register(cell) and not cell.startswith("scan_lockup_"):
                    continue
                seen.add(cell)
                master, pins = old.cells[cell]
                for out_pin, net in pins.items():
                    if old.is_output(master, out_pin):
                        if target is None and net in old.outputs:
                            return load, pin
                        frontier.extend(old.loads[net])
        sys.exit(f"eco_patch: no scan path from {register} to {target}")

    lines.append("# NEW REGISTERS")
    for name in order:
        master = swap.get(new.cells[name][0])
        if master is None:
            sys.exit(f"eco_patch: no scan flop for {new.cells[name][0]}")
        predecessor = after[name]
        if predecessor in added:
            lines.append(f"eco_add_register {{{name}}} {master} {{{twins[name]}}} {{{predecessor}}}")
        else:
            load, pin = scan_load(predecessor)
            lines.append(f"eco_add_register {{{name}}} {master} {{{twins[name]}}} {{{predecessor}}} {{{load}}} {pin}")

    # COPIED CONES
    lines.append("")
    lines.append("# CONES OF THE CHANGED REGISTERS AND PORTS")
    for name in sorted(copied):
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(pins.items()) if net)
        lines.append(f"eco_add_cell {cell_names[name]} {master} {connections}")

    # NEW DRIVERS
    lines.append("")
    lines.append("# DATA INPUTS AND PORTS ON THE NEW CONES")
    for name, pin in sorted(changed):
        target = pairs[name] or name
        lines.append(f"eco_drive_pin {{{target}}} {pin} {net_of(new.cells[name][1][pin])}")
    for port in changed_ports:
        lines.append(f"eco_drive_output {{{port}}} {net_of(port)}")

    # DEAD CELLS
    # Candidates are the old cones of the redriven registers and ports. A
    # candidate goes once none of its outputs reaches a live load.
    candidates = set()
    cut = set()
    for name, pin in changed:
        pair = pairs[name]
        if pair is None:
            continue
        cells, bound = set(), set()
        old.cone(old.cells[pair][1][pin], cells, bound)
        candidates |= cells
        cut.add((pair, pin))
    for port in changed_ports:
        buffer, _ = old.driver[port]
        master, pins = old.cells[buffer]
        data_net = pins["A"]
        cells, bound = set(), set()
        old.cone(data_net, cells, bound)
        candidates |= cells
        cut.add((buffer, "A"))
    # An input port's own buffer feeds the new cones in place of the port.
    used_inputs = {net for name in copied for pin, net in new.cells[name][1].items()
                   if net in new.inputs and not new.is_output(new.cells[name][0], pin)}
    for name, pin in changed:
        if new.cells[name][1][pin] in new.inputs:
            used_inputs.add(new.cells[name][1][pin])
    for port in used_inputs:
        loads = old.loads.get(port, [])
        if len(loads) == 1 and old.cells[loads[0][0]][0].startswith("BUF"):
            candidates.discard(loads[0][0])
    dead = set()
    while True:
        grew = False
        for name in candidates - dead:
            master, pins = old.cells[name]
            live = False
            for pin, net in pins.items():
                if not old.is_output(master, pin):
                    continue
                if net in old.outputs:
                    live = True
                for load, load_pin in old.loads[net]:
                    if load not in dead and (load, load_pin) not in cut:
                        live = True
            if not live:
                dead.add(name)
                grew = True
        if not grew:
            break
    lines.append("")
    lines.append("# OLD CONES THAT DRIVE NOTHING")
    for name in sorted(dead):
        lines.append(f"eco_remove_cell {{{name}}}")

    with open(args.edits, "w") as out:
        out.write("\n".join(lines) + "\n")

    # SCAN CHAINS
    inserted = defaultdict(list)
    for name in order:
        inserted[after[name]].append(name)

    def expand(member):
        result = [member]
        for follower in inserted.get(member, []):
            result.extend(expand(follower))
        return result

    out_lines = []
    lengths = []
    for header, members in chain_lists:
        grown = [item for member in members for item in expand(member)]
        fields = header.split()
        fields[3] = str(len(grown))
        lengths.append(len(grown))
        out_lines.append(" ".join(fields))
        out_lines.extend("  " + re.sub(r"([\[\]])", r"\\\1", item) for item in grown)
    with open(args.chains_out, "w") as out:
        out.write("\n".join(out_lines) + "\n")

    with open(args.removed, "w") as out:
        out.write("# Generated by flow/eco_patch.py (make eco_removed_list): the start cells that\n")
        out.write("# ECO 1 removes, old cones that drive nothing once the new cones are in.\n")
        out.write("[frozen]\nexcept = [\n")
        out.writelines(f'  "{name}",\n' for name in sorted(dead))
        out.write("]\n")

    with open(args.summary, "w") as out:
        out.write(f"registers added {len(added)}\n")
        out.write(f"register pins on new cones {len(changed)}\n")
        out.write(f"ports on new cones {' '.join(changed_ports)}\n")
        out.write(f"cells copied {len(copied)}\n")
        out.write(f"cells removed {len(dead)}\n")
        out.write(f"chain lengths {' '.join(map(str, lengths))}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
