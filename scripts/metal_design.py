#!/usr/bin/env python3
"""Write the design description of a patched copy of the RTL and bench."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

with open(args.out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
