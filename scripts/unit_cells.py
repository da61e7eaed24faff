#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def output_pins(liberty_files):
    outputs = collections.defaultdict(set)
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.search(line)
                if match:
                    cell = match.group(1)
                    continue
                match = pin_pattern.search(line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(1))
                    continue
                if cell and pin and re.search(r"\bdirection\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def unit_of(name):
    name = name.lstrip("\\")
    if "/" not in name:
        return None
    return name.split("/")[0]


def kind_of(master):
    if master.startswith("DFF") or master.startswith("SDF"):
        return "registers"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith("BUF") or master.startswith("HB"):
        return "buffers"
    if master.startswith("fake"):
        return "memories"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cells of a flat netlist by unit and kind")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    libraries = glob.glob(os.path.join(arguments.platform, "lib/NLDM/*_SS_*.lib*"))
    libraries += glob.glob(os.path.join(arguments.platform, "lib/NLDM/fake*.lib"))
    outputs = output_pins(libraries)

    text = open(arguments.netlist).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = net
        cells.append((master, name, pins))
    if not cells:
        sys.exit("no cells read from %s" % arguments.netlist)

    # DRIVERS AND LOADS
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        if master not in outputs:
            sys.exit("no Liberty pins for %s" % master)
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = index
            else:
                loads[net].append(index)

    # UNITS
    # Registers and memories keep their unit in their name. Every other cell
    # goes to the unit of the nearest named cell that it feeds, and cells that
    # feed only ports count as ports.
    unit = [unit_of(name) for master, name, pins in cells]
    queue = collections.deque(i for i, u in enumerate(unit) if u)
    while queue:
        index = queue.popleft()
        master, name, pins = cells[index]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            source = driver.get(net)
            if source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)

    table = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(cells):
        table[unit[index] or "ports"][kind_of(master)] += 1

    kinds = ["registers", "inverters", "buffers", "logic", "memories"]
    print("%-12s " % "unit" + " ".join("%9s" % k for k in kinds) + " %9s" % "total")
    totals = collections.Counter()
    for name in sorted(table, key=lambda u: -sum(table[u].values())):
        counts = table[name]
        totals.update(counts)
        print("%-12s " % name + " ".join("%9d" % counts[k] for k in kinds) + " %9d" % sum(counts.values()))
    print("%-12s " % "all" + " ".join("%9d" % totals[k] for k in kinds) + " %9d" % sum(totals.values()))


if __name__ == "__main__":
    main()
