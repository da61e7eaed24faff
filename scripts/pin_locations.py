#!/usr/bin/env python3
import argparse
import re
import sys


def pin_lines(text):
    lines = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            raise SystemExit(f"pin {name} has {len(shapes)} shapes, expected one")
        layer, x1, y1, x2, y2 = shapes[0]
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x1 + x2) / 2:.4f} {(y1 + y2) / 2:.4f}}} "
                     f"-pin_size {{{x2 - x1:.4f} {y2 - y1:.4f}}}")
    return lines


def write(arguments):
    lines = [
        f"# Pins of the abstract of release {arguments.release}, which chip integration has placed.",
        "# Written by scripts/pin_locations.py from that release's views/dlc.lef; do not edit.",
    ]
    pins = pin_lines(open(arguments.lef).read())
    open(arguments.output, "w").write("\n".join(lines + pins) + "\n")
    print(f"{len(pins)} pins")


def check(arguments):
    text = open(arguments.lef).read()
    failures = 0
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size or [float(value) for value in size.groups()] != [float(value) for value in arguments.size.split()]:
        print(f"FAIL abstract size {size.groups() if size else None}, expected {arguments.size}")
        failures += 1
    expected = [line for line in open(arguments.locations).read().splitlines() if line and not line.startswith("#")]
    found = pin_lines(text)
    for line in sorted(set(expected) - set(found)):
        print(f"FAIL pin moved or missing: {line}")
        failures += 1
    for line in sorted(set(found) - set(expected)):
        print(f"FAIL pin not in release 1.0: {line}")
        failures += 1
    if failures:
        print(f"abstract: {failures} failures")
        sys.exit(1)
    print(f"ok   abstract {arguments.size.replace(' ', ' x ')} um, {len(found)} signal pins as in release 1.0")


def main():
    parser = argparse.ArgumentParser(description="pins of an abstract: write their placement, or check an abstract against it")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("lef")
    writer.add_argument("output")
    writer.add_argument("--release", required=True, help="the release whose abstract this is")
    checker = commands.add_parser("check")
    checker.add_argument("lef")
    checker.add_argument("locations", help="the placement written from the released abstract")
    checker.add_argument("--size", required=True, help="width and height of the die in microns")
    arguments = parser.parse_args()
    write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    main()
