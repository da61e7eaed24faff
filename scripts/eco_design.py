#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    target = os.path.join(arguments.copy, path)
    if not os.path.exists(target):
        sys.exit(f"eco_design: {target} is missing from the copy")
    return target


# RTL, BENCH, CASES AND MODEL
# The runs go on reading their cases from the copy, since the bench runs
# from the project's root.
design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
if len(bench["data"]) != 1:
    sys.exit("eco_design: the bench must read one case folder")
bench["plusargs"] = [f"{run} +cases={bench['data'][0]}" for run in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
