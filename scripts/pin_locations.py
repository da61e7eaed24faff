#!/usr/bin/env python3
"""Pin plan of the abstract: write it from a released abstract, or check a new abstract.

    python3 scripts/pin_locations.py plan views/dlc.lef flow/pin_plan.tcl --release 1.1 \
        --core-x "2.052 381.132" --west-block 48 --egress-block 16
    python3 scripts/pin_locations.py check build/views/dlc.lef views/dlc.lef flow/pin_plan.tcl
"""
import argparse
import re
import sys


def read_abstract(text):
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise SystemExit("the abstract has no SIZE")
    width, height = (float(value) for value in size.groups())
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            raise SystemExit(f"pin {name} has {len(shapes)} shapes, expected one")
        layer, x1, y1, x2, y2 = shapes[0]
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2, round(x2 - x1, 4), round(y2 - y1, 4))
    return width, height, pins


def edge_of(pin, width, height):
    layer, x, y, pin_width, pin_height = pin
    if x < pin_width:
        return "west"
    if x > width - pin_width:
        return "east"
    if y < pin_height:
        return "south"
    return "north"


def plan(arguments):
    width, height, pins = read_abstract(open(arguments.lef).read())
    core_left, core_right = (float(value) for value in arguments.core_x.split())

    # Each edge's pins keep their place as a fraction of the span that the
    # pin plan gives them: the whole west edge, the north edge over the west
    # block, and the south edge under the egress block.
    spans = {
        "west": (0.0, height),
        "north": (0.0, core_left + arguments.west_block),
        "south": (core_right - arguments.egress_block, width),
    }
    rows = []
    for name, pin in pins.items():
        edge = edge_of(pin, width, height)
        if edge not in spans:
            raise SystemExit(f"pin {name} is on the {edge} edge, which the plan leaves empty")
        low, high = spans[edge]
        along = pin[2] if edge == "west" else pin[1]
        rows.append((edge, (along - low) / (high - low), name, pin))
    rows.sort()
    lines = [
        f"# Pin plan from the abstract of release {arguments.release}, written by scripts/pin_locations.py; do not edit.",
        "# Each line: pin, edge, layer, shape width and height (um), and its place as a fraction",
        "# of the edge's span (west: the whole edge; north: over the west block; south: under the egress block).",
        "set ::pin_plan {",
    ]
    for edge, fraction, name, (layer, x, y, pin_width, pin_height) in rows:
        lines.append(f"    {{{{{name}}} {edge} {layer} {pin_width:.4f} {pin_height:.4f} {fraction:.6f}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{len(rows)} pins")


def read_plan(path):
    plan = []
    for match in re.finditer(r"\{\{(\S+)\} (\w+) (\w+) ([\d.]+) ([\d.]+) ([-\d.]+)\}", open(path).read()):
        name, edge, layer, pin_width, pin_height, fraction = match.groups()
        plan.append((name, edge, layer, float(pin_width), float(pin_height), float(fraction)))
    if not plan:
        raise SystemExit(f"no pins in {path}")
    return plan


def check(arguments):
    width, height, pins = read_abstract(open(arguments.lef).read())
    released_width, released_height, released = read_abstract(open(arguments.released).read())
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}")

    # SAME AS THE COMMITTED ABSTRACT
    if (width, height) != (released_width, released_height):
        fail(f"abstract size {width} x {height}, the committed abstract has {released_width} x {released_height}")
    for name in sorted(set(released) | set(pins)):
        if name not in pins:
            fail(f"pin moved or missing: {name} is not in {arguments.lef}")
        elif name not in released:
            fail(f"pin {name} is not in the committed abstract")
        elif pins[name] != released[name]:
            fail(f"pin moved or missing: {name} {pins[name]}, committed {released[name]}")

    # PIN PLAN
    # Names, edges, layers, shapes and the order along each edge follow the plan.
    plan = read_plan(arguments.plan)
    if sorted(name for name, *rest in plan) != sorted(pins):
        fail("the pins differ from the pin plan's")
    else:
        for edge in ("west", "north", "south"):
            planned = [entry for entry in plan if entry[1] == edge]
            for name, _, layer, pin_width, pin_height, _ in planned:
                found = pins[name]
                if edge_of(found, width, height) != edge:
                    fail(f"pin {name} is not on the {edge} edge")
                if (found[0], found[3], found[4]) != (layer, pin_width, pin_height):
                    fail(f"pin {name} is {found[0]} {found[3]} x {found[4]}, the plan has {layer} {pin_width} x {pin_height}")
            along = [pins[name][2] if edge == "west" else pins[name][1] for name, *rest in planned]
            if along != sorted(along):
                fail(f"the pins on the {edge} edge are out of the plan's order")
    if failures:
        print(f"abstract: {failures} failures")
        sys.exit(1)
    print(f"ok   abstract {width} x {height} um, {len(pins)} signal pins as committed and in the plan's order")


def table(arguments):
    old_width, old_height, old = read_abstract(open(arguments.old).read())
    new_width, new_height, new = read_abstract(open(arguments.new).read())
    if sorted(old) != sorted(new):
        raise SystemExit("the two abstracts have different pins")
    rows = []
    for name in old:
        edge = edge_of(old[name], old_width, old_height)
        along = 2 if edge == "west" else 1
        rows.append((("west", "north", "south").index(edge), old[name][along], edge, name,
                     old[name][0], old[name][along], new[name][along]))
    rows.sort()
    header = ("pin", "edge", "layer", f"release {arguments.old_release} (um)", f"release {arguments.new_release} (um)")
    cells = [header] + [(name, edge, layer, f"{old_value:.3f}", f"{new_value:.3f}")
                        for _, _, edge, name, layer, old_value, new_value in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Written by scripts/pin_locations.py from the abstracts of releases {arguments.old_release} and {arguments.new_release}; do not edit.",
        "",
        f"Pin centres along their edge: y on the west edge, x on the north and south edges. "
        f"The die is {old_width:.3f} x {old_height:.3f} um in release {arguments.old_release} "
        f"and {new_width:.3f} x {new_height:.3f} um in release {arguments.new_release}.",
        "",
        rule,
        "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{len(rows)} pins")


def main():
    parser = argparse.ArgumentParser(description="pin plan of the abstract")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("plan")
    writer.add_argument("lef")
    writer.add_argument("output")
    writer.add_argument("--release", required=True, help="the release whose abstract this is")
    writer.add_argument("--core-x", required=True, help="left and right core edges of that release (um)")
    writer.add_argument("--west-block", type=float, required=True, help="west block width of that release (um)")
    writer.add_argument("--egress-block", type=float, required=True, help="egress block width of that release (um)")
    checker = commands.add_parser("check")
    checker.add_argument("lef", help="the abstract that the build wrote")
    checker.add_argument("released", help="the committed abstract of the release being built")
    checker.add_argument("plan", help="the pin plan")
    mover = commands.add_parser("table")
    mover.add_argument("old", help="the abstract of the earlier release")
    mover.add_argument("new", help="the abstract of the new release")
    mover.add_argument("output")
    mover.add_argument("--old-release", required=True)
    mover.add_argument("--new-release", required=True)
    arguments = parser.parse_args()
    {"plan": plan, "check": check, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
