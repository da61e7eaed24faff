#!/usr/bin/env python3
import argparse
import collections
import re

# KINDS BY NAME
# The flow names the cells that it adds by the step that adds them.
KINDS = [
    ("fill", r"^(FILLER|DECAP)"),
    ("taps and row ends", r"^(TAP_|PHY_EDGE_ROW)"),
    ("clock buffers", r"^(clkbuf_|clkload|memory_clock_buffer_)"),
    ("port buffers", r"^(input\d|output\d|input_buffer|scan_out_buffer_)"),
    ("hold cells", r"^hold\d"),
    ("repair buffers", r"^(rebuffer|load_slew|split|wire\d|max_length|buffer\d)"),
    ("rebuilt logic", r"^(remap|clone)"),
]


def def_components(path):
    components = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1].replace("\\", ""), fields[2]))
    return components


def netlist_names(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z0-9_$\[\]]+)\s*\(", re.M)
    for name in pattern.findall(open(path).read()):
        names.add(name.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description="cells of a layout by the step that placed them")
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="the synthesized netlist")
    arguments = parser.parse_args()

    synthesized = netlist_names(arguments.netlist)
    counts = collections.Counter()
    kept = set()
    for name, master in def_components(arguments.def_file):
        if name in synthesized:
            kept.add(name)
            counts["synthesized, kept"] += 1
            continue
        if master.startswith("TIE"):
            counts["tie cells"] += 1
            continue
        for kind, pattern in KINDS:
            if re.search(pattern, name):
                counts[kind] += 1
                break
        else:
            counts["other added"] += 1

    print("%-22s %8s" % ("kind", "cells"))
    for kind in ["synthesized, kept", "port buffers", "clock buffers", "hold cells", "repair buffers",
                 "rebuilt logic", "tie cells", "other added", "taps and row ends", "fill"]:
        print("%-22s %8d" % (kind, counts[kind]))
    print("%-22s %8d" % ("synthesized, removed", len(synthesized - kept)))


if __name__ == "__main__":
    main()
