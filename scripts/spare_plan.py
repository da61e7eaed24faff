#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(")
FAMILY = re.compile(r"^([A-Z0-9]+?)(x\d+\w*|xp\d+)$")

# SPARE KINDS
# Each kind names the families that can serve it. The netlist's most used
# member of the first family that it uses gives the kind's cell. The delay
# and tie cells are not in the synthesized netlist, so they are fixed here.
KINDS = [
    ("inv", ["INV"]),
    ("buf", ["BUF"]),
    ("nand2", ["NAND2"]),
    ("nor2", ["NOR2"]),
    ("aoi", ["AOI21", "AOI22", "AOI211", "AOI31"]),
    ("oai", ["OAI21", "OAI22", "OAI211", "OAI31"]),
    ("xor2", ["XOR2"]),
    ("xnor2", ["XNOR2"]),
    ("fa", ["FA"]),
]
FLOP = "SDFHx1"            # scan twin of the netlist's DFFHQNx1
DELAY = "HB1xp67"          # smallest of the delay cells the hold repair takes
TIE_LOW = "TIELOx1"
TIE_HIGH = "TIEHIx1"

# Drives and cells that the flow bars; a spare must be a cell the flow may use.
BARRED = re.compile(r"x1p|xp(?!67)|^ICG|^DFFHQx4|^SDFL|^DFFL|^DFFASRHQN|^DHL|^DLL")

SPARE_SHARE = 0.015         # of the synthesized standard-cell area
EXTRA_SHARE = 0.25          # a kind above this share of the spare kinds' use gets a second cell


def read_netlist(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                counts[(match.group(1), match.group(2))] += 1
    return counts


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = float(fields[1]) * float(fields[3])
                    name = None
    return sizes


def read_core(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("export CORE_AREA"):
                x0, y0, x1, y1 = map(float, line.split("=")[1].split())
                return (x1 - x0) * (y1 - y0)
    sys.exit(f"{path}: no CORE_AREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--write")
    parser.add_argument("--check")
    args = parser.parse_args()

    counts = read_netlist(args.netlist)
    if not counts:
        sys.exit(f"{args.netlist}: no cells read")
    sizes = read_sizes(args.lef)

    # AREA OF THE NETLIST
    cell_area = 0.0
    families = collections.Counter()
    by_family = collections.defaultdict(collections.Counter)
    for (cell, vt), count in counts.items():
        name = f"{cell}_ASAP7_75t_{vt}"
        if name not in sizes:
            sys.exit(f"{name}: not in the LEFs given")
        cell_area += sizes[name] * count
        match = FAMILY.match(cell)
        if not match:
            sys.exit(f"{cell}: no drive suffix")
        families[match.group(1)] += count
        by_family[match.group(1)][(cell, vt)] += count

    # KINDS FROM THE NETLIST
    chosen = []
    for kind, members in KINDS:
        used = [family for family in members if families[family]]
        if not used:
            continue
        family = max(used, key=lambda name: (families[name], -members.index(name)))
        allowed = [(count, cell, vt) for (cell, vt), count in by_family[family].items() if not BARRED.search(cell)]
        if not allowed:
            sys.exit(f"{family}: every cell the netlist uses is barred")
        count, cell, vt = max(allowed, key=lambda item: (item[0], item[1], item[2]))
        chosen.append((kind, f"{cell}_ASAP7_75t_{vt}", families[family]))
    flop_vt = max(("L", "R", "SL"), key=lambda vt: counts[("DFFHQNx1", vt)])
    use_total = sum(use for _, _, use in chosen)

    plan = []
    for kind, cell, use in chosen:
        plan.append((kind, cell, 2 if use > EXTRA_SHARE * use_total else 1, use))
    plan.append(("flop", f"{FLOP}_ASAP7_75t_{flop_vt}", 1, counts[("DFFHQNx1", flop_vt)]))
    plan.append(("delay", f"{DELAY}_ASAP7_75t_L", 1, 0))
    plan.append(("tiehi", f"{TIE_HIGH}_ASAP7_75t_L", 1, counts[("TIEHIx1", "L")]))
    plan.append(("tielo", f"{TIE_LOW}_ASAP7_75t_L", 1, counts[("TIELOx1", "L")]))
    tie = f"{TIE_LOW}_ASAP7_75t_L"

    # GROUPS
    group_area = sizes[tie] + sum(sizes[cell] * per_group for _, cell, per_group, _ in plan)
    groups = int(math.floor(SPARE_SHARE * cell_area / group_area))
    spare_area = groups * group_area
    core_area = read_core(args.outline)

    lines = [
        "# Written by scripts/spare_plan.py from the synthesized netlist and the outline; do not edit.",
        f"# synthesized standard cells {sum(counts.values())}, {cell_area:.1f} um2; core {core_area:.1f} um2",
        f"# group {group_area:.3f} um2; spares {groups * (1 + sum(p[2] for p in plan))} cells, "
        f"{spare_area:.1f} um2 ({100 * spare_area / cell_area:.2f}% of the synthesized cell area)",
        f"groups {groups}",
        f"tie {tie}",
    ]
    for kind, cell, per_group, use in plan:
        lines.append(f"spare {kind} {cell} {per_group}  # netlist uses {use} of its family")
    text = "\n".join(lines) + "\n"

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
        print(text, end="")
    if args.check:
        with open(args.check) as handle:
            committed = handle.read()
        if committed != text:
            print(f"FAIL {args.check} differs from what the netlist gives:")
            print(text, end="")
            sys.exit(1)
        print(f"ok   {args.check} is what the netlist gives ({groups} groups of {1 + sum(p[2] for p in plan)} cells)")


if __name__ == "__main__":
    main()
