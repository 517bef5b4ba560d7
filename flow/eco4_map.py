#!/usr/bin/env python3
"""ECO 4: maps the SLVERR decode onto ECO 3's spares.

The gates are written out below, one row each, in terms of the nets that
the start netlist already has. Each of those nets is found by what it does
(its logic function from the kit's Liberty), and the script stops if one is
missing or of the other polarity. Each gate then takes the free spare of its
type in the cluster nearest the configuration slave's flops, and the flop
goes into the chain of the read-data flops' cfg_clk leaf, right after the
read-data flop nearest to it.

Writes the edits for flow/eco4.tcl, the mapping gate by gate, the spare list
without the used spares, and the chains with the new flop.
"""
import argparse
import itertools
import math
import re
import sys

from netlist_logic import Netlist, read_functions

SLAVE = "u_config.u_slave."

# GATES
# (name, spare role, {pin: signal}); a signal is a gate's name or one of the
# start's nets found below. Pins not named stay on the cluster's tie: the
# AOI22s' B2 on tie-high, which makes them ~(A1 A2 | B1).
GATES = [
    # bresp[1] = bvalid & the held write address unmapped; nw[n] = ~write_address[n]
    ("w_hi_a", "nand2", {"A": "nw7", "B": "nw8"}),
    ("w_hi_b", "nand2", {"A": "nw9", "B": "nw10"}),
    ("w_hi_c", "nor2", {"A": "w_hi_a", "B": "w_hi_b"}),
    ("w_hi", "nand2", {"A": "w_hi_c", "B": "nw11"}),
    ("w_lo_a", "nand2", {"A": "nw2", "B": "nw3"}),
    ("w_lo_b", "inv", {"A": "w_lo_a"}),
    ("w_lo", "aoi22", {"A1": "nw4", "A2": "w_lo_b", "B1": "nw5"}),
    ("w_ok", "nor2", {"A": "w_hi", "B": "w_lo"}),
    ("bresp1", "nor2", {"A": "nbvalid", "B": "w_ok"}),
    # rresp[1] = rvalid & the flop, loaded with the decode when a read address
    # is taken and cleared by the cfg reset
    ("r_ok", "aoi22", {"A1": "r5", "A2": "r_or_4_2", "B1": "r_or_11_7"}),
    ("r_next", "aoi22", {"A1": "take", "A2": "r_ok", "B1": "ntake", "B2": "flop"}),
    ("r_clear", "nand2", {"A": "nrst", "B": "r_next"}),
    ("r_d", "inv", {"A": "r_clear"}),
    ("flop", "sdfh", {"D": "r_d", "CLK": "leaf_clock", "SE": "leaf_scan_enable", "SI": "chain_before"}),
    ("rresp1", "nor2", {"A": "nrvalid", "B": "flop"}),
]
PORT_BUFFERS = {"cfg_axi_bresp[1]": "bresp1", "cfg_axi_rresp[1]": "rresp1"}

# Inputs of each spare and the cluster tie that holds them in ECO 3.
INPUTS = {"inv": ("tielo", ["A"]), "nand2": ("tiehi", ["A", "B"]), "nor2": ("tielo", ["A", "B"]),
          "aoi22": ("tiehi", ["A1", "A2", "B1", "B2"]), "oai22": ("tielo", ["A1", "A2", "B1", "B2"]),
          "sdfh": ("tielo", ["CLK", "D", "SE", "SI"])}
OUTPUT_PIN = {"sdfh": "QN"}


def fail(message):
    print(f"FAIL eco4_map: {message}")
    sys.exit(1)


def place_of(def_file):
    places = {}
    section = False
    for line in open(def_file):
        if line.startswith("COMPONENTS "):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        m = re.match(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line) if section else None
        if m:
            places[m.group(1).replace("\\", "")] = (int(m.group(2)) / 1000, int(m.group(3)) / 1000)
    return places


def truth(netlist, net, inputs):
    """Truth table of net over the given nets, or None if it needs others."""
    leaves, gates = netlist.cone(net, set(inputs), depth=10)
    if not leaves <= set(inputs):
        return None
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(netlist.evaluate(net, dict(zip(inputs, values)), gates))
    return table


def find_function(netlist, starts, inputs, function, what):
    """A net within four gates of starts whose function over inputs is function."""
    want = [function(*values) for values in itertools.product((False, True), repeat=len(inputs))]
    frontier, seen = set(starts), set()
    for _ in range(4):
        following = set()
        for net in frontier:
            for name, _pin in netlist.loads.get(net, []):
                fn = netlist.functions.get(netlist.master(name))
                if not fn or re.match(r"^(SDF|DFF|DLL|ICG)", netlist.master(name)):
                    continue
                out = netlist.net(name, fn[0])
                if out and out not in seen:
                    seen.add(out)
                    following.add(out)
        frontier = following
    found = sorted(net for net in seen if truth(netlist, net, inputs) == want)
    if not found:
        fail(f"no net gives {what}")
    return found[0]


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lib-dir", required=True)
    ap.add_argument("--spares", required=True)
    ap.add_argument("--chains", required=True)
    ap.add_argument("--edits", required=True)
    ap.add_argument("--mapping", required=True)
    ap.add_argument("--spares-out", required=True)
    ap.add_argument("--chains-out", required=True)
    args = ap.parse_args()

    netlist = Netlist(args.netlist, read_functions(args.lib_dir))
    places = place_of(args.def_file)
    signals = {}

    def port_buffer_net(port):
        loads = netlist.loads.get(port, [])
        if len(loads) != 1 or not netlist.master(loads[0][0]).startswith("BUF"):
            fail(f"{port} has no single input buffer")
        return netlist.net(loads[0][0], "Y")

    def register(name):
        if name not in netlist.cells:
            fail(f"no register {name}")
        return name

    # WRITE ADDRESS
    # Each register must load its port bit as it is, so that its QN is the
    # inverted bit.
    for bit in range(2, 12):
        flop = register(f"{SLAVE}write_address[{bit}]$_DFFE_PP_")
        d_net, qn_net = netlist.net(flop, "D"), netlist.net(flop, "QN")
        sense, _ = netlist.dependence(d_net, port_buffer_net(f"cfg_axi_awaddr[{bit}]"), set())
        if sense != 1:
            fail(f"{flop} D does not follow cfg_axi_awaddr[{bit}] (sense {sense})")
        signals[f"nw{bit}"] = qn_net

    # HANDSHAKE REGISTERS
    # The ports bvalid, rvalid and arready are each their register's QN
    # through one inversion, so QN is the inverted value.
    for name, port in (("bvalid", "cfg_axi_bvalid"), ("rvalid", "cfg_axi_rvalid"), ("arready", "cfg_axi_arready")):
        source, inversions = netlist.through_buffers(port)
        driver = netlist.driver.get(source)
        if not driver or driver[0] != register(f"{SLAVE}{name}$_DFF_P_" if name != "rvalid" else f"{SLAVE}rvalid$_DFFE_PP_") \
                or driver[1] != "QN" or inversions % 2 != 1:
            fail(f"{port} is not its register's inverted QN")
        signals[f"n{name}"] = source

    # RESET
    # The cfg reset register's QN is the inverted reset: the slave's arready
    # register loads 0 while the reset is asserted.
    reset = register("u_clock_reset.cfg_rst$_DFF_P_")
    signals["nrst"] = netlist.net(reset, "QN")
    sense, _ = netlist.dependence(netlist.net(f"{SLAVE}arready$_DFF_P_", "D"), signals["nrst"], set())
    if sense != 1:
        fail("the cfg reset register's QN does not gate arready as the inverted reset")

    # READ ADDRESS AND HANDSHAKE
    r = {bit: port_buffer_net(f"cfg_axi_araddr[{bit}]") for bit in range(2, 12)}
    signals["r5"] = r[5]
    signals["r_or_4_2"] = find_function(netlist, [r[2]], [r[2], r[3], r[4]], lambda a, b, c: a or b or c,
                                        "araddr[2] | araddr[3] | araddr[4]")
    signals["r_or_11_7"] = find_function(netlist, [r[7]], [r[bit] for bit in range(7, 12)],
                                         lambda *bits: any(bits), "the OR of araddr[11:7]")
    arvalid = port_buffer_net("cfg_axi_arvalid")
    signals["take"] = find_function(netlist, [arvalid], [arvalid, signals["narready"]],
                                    lambda valid, not_ready: valid and not not_ready, "arvalid & arready")
    signals["ntake"] = find_function(netlist, [signals["take"]], [signals["take"]], lambda t: not t,
                                     "the inverse of arvalid & arready")

    # SPARES
    clusters = {}
    spare_rows = []
    for line in open(args.spares):
        if line.startswith("#") or line.startswith("instance\t"):
            spare_rows.append(line)
            continue
        fields = line.rstrip("\n").split("\t")
        m = re.match(r"^(spare_c\d+)_(\w+)$", fields[0])
        if not m:
            fail(f"unparsed spare row: {line.strip()}")
        clusters.setdefault(m.group(1), {})[m.group(2)] = (fields[0], float(fields[2]), float(fields[3]))
        spare_rows.append(line)
    slave = [xy for name, xy in places.items() if name.startswith(SLAVE)]
    if not slave or not clusters:
        fail("no slave flops in the DEF or no spares in the list")
    centre = (sum(x for x, _ in slave) / len(slave), sum(y for _, y in slave) / len(slave))

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    order = sorted(clusters, key=lambda c: distance(clusters[c]["sdfh"][1:], centre))
    taken = {}
    for gate, role, _pins in GATES:
        for cluster in order:
            if role in clusters[cluster] and clusters[cluster][role][0] not in taken.values():
                taken[gate] = clusters[cluster][role][0]
                break
        else:
            fail(f"no free spare {role} for {gate}")

    # CHAIN PLACE
    # The read-data flop nearest to the spare flop: its leaf, scan enable and
    # the chain step that it feeds.
    flop_place = places[taken["flop"]]
    read_data = [name for name in netlist.cells if re.match(rf"^{re.escape(SLAVE)}rdata\[\d+\]\$", name)]
    if not read_data:
        fail("no read-data flops")
    before = min(read_data, key=lambda name: distance(places[name], flop_place))
    signals["leaf_clock"] = netlist.net(before, "CLK")
    signals["leaf_scan_enable"] = netlist.net(before, "SE")
    signals["chain_before"] = netlist.net(before, "QN")
    steps = [(name, pin) for name, pin in netlist.loads.get(signals["chain_before"], [])
             if pin == "SI" or (pin == "D" and name.startswith("scan_lockup_"))
             or (pin == "A" and name.startswith("scan_out_gate_"))]
    if len(steps) != 1:
        fail(f"{before} QN feeds {len(steps)} chain steps, not one")
    after = steps[0]
    if not signals["leaf_clock"].startswith("clknet_leaf"):
        fail(f"{before} is not on a clock leaf net ({signals['leaf_clock']})")

    # EDITS
    net_of = {gate: f"eco4_{gate}" for gate, _, _ in GATES}
    net_of.update(signals)
    edits = ["# Generated by flow/eco4_map.py from " + args.netlist + ": ECO 4's connections.",
             "# eco4_take INST; eco4_net NET; eco4_connect INST PIN NET; eco4_release INST PIN"]
    mapping = ["gate\tcell\tspare\tpin\tnet\tsource"]
    for gate, _role, _pins in GATES:
        edits.append(f"eco4_net {net_of[gate]}")
    for gate, role, pins in GATES:
        inst = taken[gate]
        edits.append(f"eco4_take {inst}")
        edits.append(f"eco4_connect {inst} {OUTPUT_PIN.get(role, 'Y')} {net_of[gate]}")
        for pin, signal in pins.items():
            if signal not in net_of:
                fail(f"{gate}.{pin}: no signal {signal}")
            edits.append(f"eco4_connect {inst} {pin} {net_of[signal]}")
            mapping.append(f"{gate}\t{role}\t{inst}\t{pin}\t{net_of[signal]}\t{signal}")
        mapping.append(f"{gate}\t{role}\t{inst}\t{OUTPUT_PIN.get(role, 'Y')}\t{net_of[gate]}\t(output)")
    edits.append(f"eco4_connect {{{after[0]}}} {after[1]} {net_of['flop']}")
    mapping.append(f"chain\t-\t{after[0]}\t{after[1]}\t{net_of['flop']}\tafter {before}")
    for port, gate in PORT_BUFFERS.items():
        loads = [d for d in [netlist.driver.get(port)] if d]
        if not loads or not netlist.master(loads[0][0]).startswith("BUF"):
            fail(f"{port} has no buffer")
        buffer = loads[0][0]
        old = netlist.net(buffer, "A")
        tie = netlist.driver.get(old)
        if not tie or not netlist.master(tie[0]).startswith("TIELO") or len(netlist.loads.get(old, [])) != 1:
            fail(f"{port}'s buffer {buffer} is not alone on a tie-low")
        edits.append(f"eco4_connect {buffer} A {net_of[gate]}")
        edits.append(f"eco4_drop_net {old}")
        mapping.append(f"{port}\tbuffer\t{buffer}\tA\t{net_of[gate]}\t{gate} (tie {tie[0]} left unconnected)")
    open(args.edits, "w").write("\n".join(edits) + "\n")

    # SPARE LIST AND CHAINS
    # A tie that still holds an input of a used gate is part of the logic now,
    # so it leaves the list with the gates.
    used = set(taken.values())
    for gate, role, pins in GATES:
        tie, inputs = INPUTS[role]
        kept = [pin for pin in inputs if pin not in pins]
        if kept:
            holder = taken[gate].rsplit("_", 1)[0] + "_" + tie
            used.add(holder)
            mapping.append(f"{gate}\t{role}\t{taken[gate]}\t{' '.join(kept)}\t(tie)\t{holder}, held")
    open(args.mapping, "w").write("# Generated by flow/eco4_map.py: ECO 4's gates on spares, pin by pin.\n"
                                  + "\n".join(mapping) + "\n")
    with open(args.spares_out, "w") as out:
        for line in spare_rows:
            if line.startswith("#") and "generated by" in line.lower():
                out.write("# Spare cells of ECO 4, generated by flow/eco4_map.py from ECO 3's list, without the\n"
                          "# spares that ECO 4 connects.\n")
            elif line.split("\t")[0] not in used:
                out.write(line)
    escaped = lambda name: re.sub(r"([\[\]])", r"\\\1", name)
    lines = open(args.chains).read().splitlines()
    out_lines, inserted = [], 0
    for index, line in enumerate(lines):
        out_lines.append(line)
        if line.strip() == escaped(before):
            out_lines.append("  " + taken["flop"])
            inserted += 1
    if inserted != 1:
        fail(f"{before} is in the chains {inserted} times")
    for index, line in enumerate(out_lines):
        m = re.match(r"^chain (\d+) length (\d+) (.*)$", line)
        if m:
            start = index
        if line.strip() == taken["flop"]:
            head = re.match(r"^chain (\d+) length (\d+) (.*)$", out_lines[start])
            out_lines[start] = f"chain {head.group(1)} length {int(head.group(2)) + 1} {head.group(3)}"
    open(args.chains_out, "w").write("\n".join(out_lines) + "\n")

    print(f"ECO 4 MAP: {len(GATES)} cells on spares of {len({t.rsplit('_', 1)[0] for t in used})} clusters, "
          f"flop {taken['flop']} after {before} on {signals['leaf_clock']}")
    for name in sorted(signals):
        print(f"  {name:18s} {signals[name]}")


if __name__ == "__main__":
    main()
