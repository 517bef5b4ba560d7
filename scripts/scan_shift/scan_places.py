#!/usr/bin/env python3
import argparse
import os
import re
import sys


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
    arguments = parser.parse_args()
    if os.path.exists(arguments.include):
        os.remove(arguments.include)
    try:
        listed, lengths = read_chain_list(arguments.chains)
        described = read_description(arguments.description)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL scan: cannot read the chain places: {error}")
        return 2
    write_include(arguments.include, listed, described, (arguments.chains, arguments.description))
    faults = compare(listed, lengths, described)
    flops = sum(len(chain) for chain in listed)
    print(f"places of {flops} flops in {len(listed)} chains written to {arguments.include}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
