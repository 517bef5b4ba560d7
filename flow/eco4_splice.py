#!/usr/bin/env python3
"""ECO 4: splices the changed nets' wires from the scratch route into the
patched DEF, and each branch's wires into the net that it joins. Every
other line of the patched DEF stays as it is.

The scratch route's violations are counted here and not judged: the held
nets' anchor pieces are cut in the scratch session, which leaves faults
there that the spliced layout does not have. flow/eco4_drc.tcl judges the
spliced layout against its start."""
import argparse
import re
import sys


def net_entries(lines):
    """Name -> (first, last) line index of each entry in NETS."""
    entries, inside, start, name = {}, False, None, None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        m = re.match(r"^\s*- (\S+)", line)
        if m and start is None:
            start, name = index, m.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--patched", required=True)
    ap.add_argument("--scratch", required=True)
    ap.add_argument("--nets", required=True)
    ap.add_argument("--branches", required=True)
    ap.add_argument("--drc", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    joins = {}
    for line in open(args.branches):
        fields = line.split()
        if fields:
            joins[fields[0]] = fields[1]
    kinds = re.findall(r"violation type: (.*)", open(args.drc).read())
    print(f"ECO 4 SPLICE: {len(kinds)} violations in the scratch route, not judged here")

    patched = open(args.patched).read().split("\n")
    scratch = open(args.scratch).read().split("\n")
    changed = [n for n in open(args.nets).read().split() if n]
    into, source = net_entries(patched), net_entries(scratch)
    replace = {}
    for name in changed:
        key = re.sub(r"([\[\]])", r"\\\1", name) if name not in into else name
        if key not in into or key not in source:
            print(f"FAIL eco4_splice: net {name} is missing from the {'patched' if key not in into else 'scratch'} DEF")
            sys.exit(1)
        wires = scratch[source[key][0]:source[key][1] + 1]
        if not any("ROUTED" in line for line in wires) and sum(line.count("( ") for line in wires) > 1:
            print(f"FAIL eco4_splice: net {name} has no wire in the scratch DEF")
            sys.exit(1)
        replace[into[key][0]] = (into[key][1], wires)
    for branch, name in joins.items():
        if branch not in source or name not in into:
            print(f"FAIL eco4_splice: branch {branch} or its net {name} is missing")
            sys.exit(1)
        lines = scratch[source[branch][0]:source[branch][1] + 1]
        start = [i for i, line in enumerate(lines) if "+ ROUTED" in line]
        if len(start) != 1:
            print(f"FAIL eco4_splice: branch {branch} is not routed once")
            sys.exit(1)
        wires = [line.replace("+ ROUTED", "NEW", 1) if i == start[0] else line for i, line in enumerate(lines)][start[0]:]
        wires[-1] = re.sub(r"\s*;\s*$", "", wires[-1])
        first, last = into[name]
        entry = patched[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            print(f"FAIL eco4_splice: net {name} has no wire to join")
            sys.exit(1)
        entry[-1] = re.sub(r"\s*;\s*$", "", entry[-1])
        replace[first] = (last, entry + wires + ["      ;"])
    out, index = [], 0
    while index < len(patched):
        if index in replace:
            last, wires = replace[index]
            out.extend(wires)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"ECO 4 SPLICE: {len(replace) - len(joins)} nets and {len(joins)} branches from {args.scratch} into {args.out}")


if __name__ == "__main__":
    main()
