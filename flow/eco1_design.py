#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target for another part, such as core_clk=1.000")
parser.add_argument("--sdc", nargs="+", help="the part's constraints, in place of the description's")
args = parser.parse_args()

# RTL and bench files come from the patched copy; data, model and the rest
# stay where the project keeps them.
design = json.load(open(args.design))
design["files"] = [f"{args.copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{args.copy}/{path}" for path in design["bench"]["files"]]
# A part at another clock states its own periods, which the bench and the
# power workload of the sign-off command then run at, and its own constraints.
for item in args.period:
    port, _, value = item.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"eco1_design: no clock {port} in {args.design}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
if args.sdc:
    design["flow"]["sdc"] = args.sdc
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
