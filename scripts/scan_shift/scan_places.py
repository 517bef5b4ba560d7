#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L"}


class Unreadable(Exception):
    pass


def read_chain_list(path):
    chains = []
    lengths = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            header = re.fullmatch(r"chain (\d+) length (\d+) lockups (\d+)\n?", line)
            flop = re.fullmatch(r"  (\S+)\n?", line)
            if header:
                if int(header.group(1)) != len(chains):
                    raise Unreadable(f"{path} line {number}: chain {header.group(1)} out of order")
                chains.append([])
                lengths.append(int(header.group(2)))
            elif flop and chains:
                chains[-1].append(flop.group(1))
            elif line.strip():
                raise Unreadable(f"{path} line {number}: {line.strip()}")
    return chains, lengths


# SCAN DESCRIPTION
# DEF scan chains as scripts/scan_description.tcl writes them: one ORDERED
# list a chain, flops with ( IN SI ) ( OUT QN ), lockup latches with BITS 0.
def read_description(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not section:
        raise Unreadable(f"{path}: no complete SCANCHAINS section")
    declared = int(section.group(1))
    statements = [statement.split() for statement in section.group(2).replace("(", " ( ").replace(")", " ) ").split(";")]
    statements = [tokens for tokens in statements if tokens]
    if len(statements) != declared:
        raise Unreadable(f"{path}: SCANCHAINS {declared} but {len(statements)} chains")
    chains = {}
    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-" or not re.fullmatch(r"chain_\d+", tokens[1]):
            raise Unreadable(f"{path}: a chain begins with {' '.join(tokens[:3])}")
        index = int(tokens[1][len("chain_"):])
        clauses = " ".join(tokens[2:]).split("+")
        if clauses[0].strip():
            raise Unreadable(f"{path}: chain_{index} has {clauses[0].strip()} before its first clause")
        flops = []
        start = stop = None
        for clause in clauses[1:]:
            words = clause.split()
            if not words:
                raise Unreadable(f"{path}: chain_{index} has an empty clause")
            if words[0] == "PARTITION":
                continue
            if words[0] in ("START", "STOP") and len(words) == 3 and words[1] == "PIN":
                if words[0] == "START":
                    start = words[2]
                else:
                    stop = words[2]
                continue
            if words[0] != "ORDERED":
                raise Unreadable(f"{path}: chain_{index} has a clause {' '.join(words[:3])}")
            position = 1
            while position < len(words):
                name = words[position]
                position += 1
                bits = 1
                pins = {}
                while position < len(words) and words[position] == "(":
                    group = words[position + 1:position + 4]
                    if len(group) != 3 or group[2] != ")" or group[0] not in ("IN", "OUT", "BITS"):
                        raise Unreadable(f"{path}: chain_{index}: {name} has {' '.join(group)}")
                    pins[group[0]] = group[1]
                    position += 4
                if "BITS" in pins:
                    bits = int(pins["BITS"])
                if bits == 1 and (pins.get("IN"), pins.get("OUT")) == ("SI", "QN"):
                    flops.append(name)
                elif bits == 0 and (pins.get("IN"), pins.get("OUT")) == ("D", "Q"):
                    pass
                else:
                    raise Unreadable(f"{path}: chain_{index}: {name} is neither a flop from SI to QN nor a lockup latch")
        if start != f"scan_in[{index}]" or stop != f"scan_out[{index}]":
            raise Unreadable(f"{path}: chain_{index} runs from {start} to {stop}")
        if index in chains:
            raise Unreadable(f"{path}: chain_{index} twice")
        chains[index] = flops
    if sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


# SPARE LIST
# Comment lines, a header, then one row an instance.
def read_spares(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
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


# Instances of the netlist under test with their pin connections, under the
# names that the chain list uses once its escapes are taken out.
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise Unreadable(f"{path}: no endmodule")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) == "module":
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# A listed spare must be of its listed master, with every input on a tie
# net and every output open, and on no chain of either source. A listed tie
# may feed listed spares only. Every SDFH flop of the netlist that is not
# listed must be on a chain of the chain list.
def check_spares(spares, instances, listed, described):
    loads = defaultdict(list)
    tie_nets = set()
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if master.startswith("TIE"):
                    tie_nets.add(net)
            elif net:
                loads[net].append(name)
    faults = []
    for name, master in spares.items():
        found = instances.get(name, (None, {}))
        if found[0] != master:
            faults.append(f"listed spare {name} is {'a ' + found[0] if found[0] else 'not in the netlist'}, not a {master}")
            continue
        for pin, net in found[1].items():
            if pin in OUTPUT_PINS:
                driven = [load for load in loads[net] if not (master.startswith("TIE") and load in spares)] if net else []
                if driven:
                    faults.append(f"listed spare {name} drives {driven[0]} through {net}")
            elif net not in tie_nets:
                faults.append(f"listed spare {name} has {pin} on {net or 'no net'}, which no tie cell drives")
    chained = {}
    for source, chains in (("chain list", listed), ("scan description", described)):
        for index, chain in enumerate(chains):
            for flop in chain:
                chained.setdefault(plain_name(flop), f"chain {index} of the {source}")
    for name in spares:
        if name in chained:
            faults.append(f"listed spare {name} is on {chained[name]}")
    listed_flops = {plain_name(flop) for chain in listed for flop in chain}
    lost = sorted(name for name, (master, _) in instances.items()
                  if master.startswith("SDFH") and name not in spares and name not in listed_flops)
    if lost:
        faults.append(f"{len(lost)} SDFH flops of the netlist are neither listed spares nor on a chain, first {lost[0]}")
    spare_flops = sum(1 for master in spares.values() if master.startswith("SDFH"))
    for fault in faults[:10]:
        print(f"FAIL scan: {fault}")
    if len(faults) > 10:
        print(f"FAIL scan: {len(faults) - 10} more faults of the spare list")
    print(f"spares {len(spares)} listed, {spare_flops} of them flops, left out of the chains")
    return min(len(faults), 1)


def verilog_name(name):
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def compare(listed, lengths, described):
    faults = 0
    for index, (chain, length) in enumerate(zip(listed, lengths)):
        if len(chain) != length:
            print(f"FAIL scan: chain {index} of the chain list names {len(chain)} flops but has length {length}")
            faults += 1
    if len(listed) != len(described):
        print(f"FAIL scan: the chain list has {len(listed)} chains, the scan description {len(described)}")
        faults += 1
    for index, (listed_chain, described_chain) in enumerate(zip(listed, described)):
        differing = [place for place in range(max(len(listed_chain), len(described_chain)))
                     if place >= len(listed_chain) or place >= len(described_chain)
                     or listed_chain[place] != described_chain[place]]
        if differing:
            place = differing[0]
            first_listed = listed_chain[place] if place < len(listed_chain) else "no flop"
            first_described = described_chain[place] if place < len(described_chain) else "no flop"
            print(f"FAIL scan: chain {index} differs between the chain list and the scan description at"
                  f" {len(differing)} places, first at place {place}: {first_listed} against {first_described}")
            faults += 1
    return faults


# BENCH INCLUDE
# Every flop named by either source once, with its place in each (-1 where
# that source leaves it out), its name for messages and a task that copies
# its QN into one bit of held.
def write_include(path, listed, described, sources):
    flops = {}
    for source, chains in enumerate((listed, described)):
        for index, chain in enumerate(chains):
            for place, name in enumerate(chain):
                flops.setdefault(name, [-1, -1, -1, -1])
                flops[name][2 * source:2 * source + 2] = [index, place]
    names = list(flops)

    def table(kind, column):
        values = [str(flops[name][column]) for name in names]
        rows = [", ".join(values[start:start + 32]) for start in range(0, len(values), 32)]
        return f"  {kind} = '{{\n    " + ",\n    ".join(rows) + "\n  };\n"

    with open(path, "w") as stream:
        stream.write(f"  // Generated by scripts/scan_shift/scan_places.py from {sources[0]} and {sources[1]}.\n")
        stream.write(f"  localparam int FLOPS = {len(names)};\n")
        stream.write("  logic [STOPS-1:0] held[FLOPS];\n")
        stream.write("  string flop_names[FLOPS];\n")
        stream.write("  int listed_chain[FLOPS];\n  int listed_place[FLOPS];\n")
        stream.write("  int described_chain[FLOPS];\n  int described_place[FLOPS];\n\n")
        stream.write("  initial begin\n")
        stream.write(table("listed_chain", 0))
        stream.write(table("listed_place", 1))
        stream.write(table("described_chain", 2))
        stream.write(table("described_place", 3))
        quoted = ['"' + name.replace("\\", "\\\\") + '"' for name in names]
        stream.write("  flop_names = '{\n    " + ",\n    ".join(quoted) + "\n  };\n")
        stream.write("  end\n\n")
        stream.write("  task automatic sample_flops(int stop);\n")
        for number, name in enumerate(names):
            stream.write(f"    held[{number}][STOPS-1-stop] = dut.{verilog_name(name)}.QN;\n")
        stream.write("  endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--spares", help="spare list of the layout, whose flops must be on no chain")
    parser.add_argument("--netlist", help="netlist under test, which the spare list is held to")
    arguments = parser.parse_args()
    if (arguments.spares is None) != (arguments.netlist is None):
        parser.error("--spares and --netlist go together")
    if os.path.exists(arguments.include):
        os.remove(arguments.include)
    try:
        listed, lengths = read_chain_list(arguments.chains)
        described = read_description(arguments.description)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL scan: cannot read the chain places: {error}")
        return 2
    try:
        spares = read_spares(arguments.spares) if arguments.spares is not None else None
        instances = read_netlist(arguments.netlist) if arguments.netlist is not None else None
    except (OSError, Unreadable) as error:
        print(f"FAIL scan: cannot read {error}")
        return 2
    write_include(arguments.include, listed, described, (arguments.chains, arguments.description))
    faults = compare(listed, lengths, described)
    if spares is not None:
        faults += check_spares(spares, instances, listed, described)
    flops = sum(len(chain) for chain in listed)
    print(f"places of {flops} flops in {len(listed)} chains written to {arguments.include}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
