#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# RTL and bench files come from the patched copy; data, model and the rest
# stay where the project keeps them.
design = json.load(open(args.design))
design["files"] = [f"{args.copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{args.copy}/{path}" for path in design["bench"]["files"]]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
