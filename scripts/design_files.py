import json
import sys

design = json.load(open(sys.argv[1]))
if len(sys.argv) > 2 and sys.argv[2] == "resets":
    resets = [design["reset"]] + design.get("more_resets", [])
    print(" ".join(reset["port"] for reset in resets))
else:
    print(" ".join(design["files"]))
