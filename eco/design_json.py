#!/usr/bin/env python3
"""Writes the design description of the ECO's copy: design.json with the patched RTL and bench."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("output")
parser.add_argument("--run", action="append", default=[])
parser.add_argument("--data", action="append", default=[])
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in args.data:
    if path not in design["bench"]["data"]:
        design["bench"]["data"].append(path)
for run in args.run:
    if f"+test={run}" not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(f"+test={run}")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
