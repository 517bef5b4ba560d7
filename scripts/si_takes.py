#!/usr/bin/env python3
"""Summarize the soft-bit input probe (eco/probes/si_takes.patch).

Reads the bench log of one run with the probe applied. Each SITAKE line
gives the core_clk edge of a take of the core-side soft-bit stream, the
cycles since the last take, the cycles of that interval in which the FIFO
offered nothing, and the beat's tuser. For each packet of a code block
other than 0 (tuser[9:8] not 0), the summary gives the takes after the
first, the cycles in which the FIFO was empty (the port or the HARQ memory
held the stream), and the cycles over 16 of the takes in whose interval the
FIFO was never empty (the back end held it). It also lists the takes later
than 16 cycles by beat number.

Each HVHOLD line gives a core_clk edge at which the dematcher's input walker
had a value offered and took none, with the walker's output valid, the
other walker's output valid, the grant, the row map's ready, its QPP
conflict and its enable from the read-modify-write stage. From the last
take that followed an empty FIFO to the packet's last take, those cycles are
counted as: seek (the walker shows no output while it seeks), rmw (the map
held by the read-modify-write stage), qpp (the map held by a QPP
interleaver conflict), other walker (the grant went to the other walker)
and other.

Fails when the log holds no SITAKE line, no packet of a later code block,
an unparsed SITAKE line or no BENCH PASS.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL si_takes: cannot read {args.log}: {error}")
        return 1

    packets = {}
    order = []
    previous = None
    holds = []
    for number, line in enumerate(lines, 1):
        if line.startswith("HVHOLD"):
            try:
                edge, *flags = [int(field) for field in line.split()[1:]]
                walker, other, grant, map_ready, conflict, enable = flags
            except ValueError:
                print(f"FAIL si_takes: {args.log}:{number}: unparsed line: {line}")
                return 1
            if not walker:
                kind = "seek"
            elif other and not grant:
                kind = "other_walker"
            elif not map_ready and not enable:
                kind = "rmw"
            elif not map_ready and conflict:
                kind = "qpp"
            else:
                kind = "other"
            holds.append((edge, kind))
            continue
        if not line.startswith("SITAKE"):
            continue
        fields = line.split()
        try:
            _, edge, gap, empty, user = fields
            edge, gap, empty, user = int(edge), int(gap), int(empty), int(user, 16)
        except ValueError:
            print(f"FAIL si_takes: {args.log}:{number}: unparsed line: {line}")
            return 1
        if user != previous:
            packets[user] = {"beats": 1, "takes": 0, "empty": 0, "late": [],
                             "start": edge, "end": edge}
            order.append(user)
        else:
            packet = packets[user]
            packet["beats"] += 1
            packet["takes"] += 1
            packet["empty"] += empty
            if gap > 16:
                packet["late"].append((packet["beats"], gap - 16, empty))
            if empty:
                packet["start"] = edge
            packet["end"] = edge
        previous = user

    if not order:
        print(f"FAIL si_takes: no SITAKE line in {args.log}")
        return 1
    if not any(line.strip() == "BENCH PASS" for line in lines):
        print(f"FAIL si_takes: no BENCH PASS in {args.log}")
        return 1
    later = [user for user in order if (user >> 8) & 3]
    if not later:
        print(f"FAIL si_takes: no packet of code block 1 or 2 in {args.log}")
        return 1
    if not holds:
        print(f"FAIL si_takes: no HVHOLD line in {args.log}")
        return 1
    kinds = ["seek", "rmw", "qpp", "other_walker", "other"]

    with open(args.out, "w") as out:
        out.write("code_block transmission takes fifo_empty_cycles back_end_cycles_over_16\n")
        for user in later:
            packet = packets[user]
            back_end = sum(over for _, over, empty in packet["late"] if empty == 0)
            out.write(f"{(user >> 8) & 3} {(user >> 10) & 1} {packet['takes']} "
                      f"{packet['empty']} {back_end}\n")
        out.write("code_block transmission walker_held_cycles " + " ".join(kinds) + "\n")
        for user in later:
            packet = packets[user]
            counts = {kind: 0 for kind in kinds}
            for edge, kind in holds:
                if packet["start"] < edge <= packet["end"]:
                    counts[kind] += 1
            out.write(f"{(user >> 8) & 3} {(user >> 10) & 1} {sum(counts.values())} "
                      + " ".join(str(counts[kind]) for kind in kinds) + "\n")
        for user in later:
            packet = packets[user]
            late = " ".join(f"{over}@{beat}" + ("e" if empty else "")
                            for beat, over, empty in packet["late"])
            out.write(f"late takes, code block {(user >> 8) & 3} transmission {(user >> 10) & 1} "
                      f"(cycles over 16 @ beat, e where the FIFO was empty): {late}\n")
    print(open(args.out).read(), end="")
    print("si_takes: summary written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
