#!/usr/bin/env python3
"""Derive the outline and the floorplan zones from the synthesized netlist.

    python3 scripts/outline.py build/synth/dlc.v --write flow/outline.mk
    python3 scripts/outline.py build/synth/dlc.v --check flow/outline.mk
    python3 scripts/outline.py build/synth/dlc.v --core 372.924 124.200 --check flow/outline.mk
"""
import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys

UTILIZATION = 0.54
ASPECT = 3.0
ASPECT_RANGE = (2.9, 3.1)
ROW = 0.27
SITE = 0.054
MARGIN_X = 2.052
MARGIN_Y = 2.16
STEP = 0.5
CONE_DEPTH = 2
HALO = 2.0

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z0-9_$]+(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+")

# Units at the west end, beside the west edge pins
WEST_UNITS = ("u_clock", "u_regs", "u_control", "u_enable", "u_ingress")

# Memories in the north and south rows, and the pin channels between them
NORTH_ROW = ("u_order/u_staging", "u_order/u_list", "u_grid/u_grid0", "u_grid/u_grid1")
SOUTH_ROW = ("u_ifft/u_delay7", "u_ifft/u_delay8", "u_ifft/u_delay9", "u_ifft/u_delay10",
             "u_ifft/u_delay11", "u_egress/u_prefix")
CHANNELS = {
    "CHANNEL_LIST": ("u_order/u_list",),
    "CHANNEL_GRID": ("u_grid/u_grid0", "u_grid/u_grid1"),
    "CHANNEL_DELAY": ("u_ifft/u_delay9", "u_ifft/u_delay10"),
    "CHANNEL_PREFIX": ("u_ifft/u_delay11", "u_egress/u_prefix"),
}


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO (\S+)\n.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def output_pins(platform):
    outputs = collections.defaultdict(set)
    paths = glob.glob(os.path.join(platform, "lib/NLDM/*_SS_*.lib*")) + glob.glob(os.path.join(platform, "lib/NLDM/fake*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.search(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.search(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.search(r"\bdirection\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    cells = []
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = [re.sub(r"\s+", "", net) for net in NET.findall(expression)]
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def scan_master(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def unit_of(name):
    parts = name.split("/")
    return parts[0] if len(parts) > 1 else None


def attribute(cells, outputs):
    """Unit of every cell: registers and memories by name, other cells by the unit that they feed."""
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for net in nets:
                    driver[net] = index
    unit = [unit_of(name) for master, name, pins in cells]
    queue = collections.deque(index for index, value in enumerate(unit) if value)
    while queue:
        index = queue.popleft()
        master, name, pins = cells[index]
        for pin, nets in pins.items():
            if pin in outputs[master]:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    queue.append(source)
    return unit, driver


def pin_cones(cells, outputs, driver, depth):
    """Cells within a few logic levels of each memory's pins: the registers
    and gates that write a memory's inputs and take its outputs."""
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin not in outputs[master]:
                for net in nets:
                    loads[net].append(index)
    owner = {}
    cones = collections.defaultdict(set)
    for index, (master, name, pins) in enumerate(cells):
        if not master.startswith("fake"):
            continue
        memory = name.rsplit("/", 1)[0]
        frontier = []
        for pin, nets in pins.items():
            if "clk" in pin:
                continue
            for net in nets:
                if pin in outputs[master]:
                    frontier += [(load, "forward") for load in loads[net]]
                elif net in driver:
                    frontier.append((driver[net], "back"))
        for level in range(depth):
            following = []
            for cell, direction in frontier:
                master_cell, name_cell, pins_cell = cells[cell]
                if cell in owner or master_cell.startswith(("fake", "ICG")):
                    continue
                owner[cell] = memory
                cones[memory].add(cell)
                if master_cell.startswith("DFF"):
                    continue
                for pin, nets in pins_cell.items():
                    output = pin in outputs[master_cell]
                    for net in nets:
                        if direction == "forward" and output:
                            following += [(load, direction) for load in loads[net]]
                        elif direction == "back" and not output and net in driver:
                            following.append((driver[net], direction))
            frontier = following
    return cones


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def derive(arguments):
    sizes = lef_sizes(arguments.platform)
    outputs = output_pins(arguments.platform)
    cells = read_netlist(arguments.netlist)
    unit, driver = attribute(cells, outputs)

    # AREAS
    cell_area = 0.0
    memory_area = 0.0
    unit_area = collections.Counter()
    memories = {}
    for index, (master, name, pins) in enumerate(cells):
        width, height = sizes[scan_master(master)]
        if master.startswith("fake"):
            memory_area += width * height
            memories[name.rsplit("/", 1)[0]] = (master, width, height)
            continue
        cell_area += width * height
        unit_area[unit[index] or "ports"] += width * height
    flop_area = sizes["SDFHx1_ASAP7_75t_R"][0] * sizes["SDFHx1_ASAP7_75t_R"][1]

    # CORE
    # A 3:1 core on whole rows and sites, at or just under 54%, unless the
    # core is given, as it is for a grade that keeps an earlier outline.
    core_target = (cell_area + memory_area) / UTILIZATION
    if arguments.core:
        sites = round(arguments.core[0] / SITE)
        rows = round(arguments.core[1] / ROW)
    else:
        rows = round(math.sqrt(core_target / ASPECT) / ROW)
        sites = math.ceil(core_target / (rows * ROW) / SITE)
    height = rows * ROW
    width = sites * SITE
    aspect = width / height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        sys.exit(f"core {width:.3f} x {height:.3f} um is {aspect:.2f}:1")
    utilization = (cell_area + memory_area) / (width * height)

    # ZONES
    # Every zone gets room for the cells that it holds at the block's mean
    # density of cells over the rows that the memories leave. A pin channel
    # holds the cells within two levels of the pins of the memories that face
    # it. The staging memory faces the west block, and the prefix buffer's
    # cells count with its channel rather than with the egress block. Rows
    # stop HALO short of a memory, so each memory side adds that much.
    density = cell_area / (width * height - memory_area)
    cones = pin_cones(cells, outputs, driver, CONE_DEPTH)
    cone_area = {memory: sum(sizes[scan_master(cells[index][0])][0] * sizes[scan_master(cells[index][0])][1]
                             for index in members) for memory, members in cones.items()}
    west_area = sum(unit_area[name] for name in WEST_UNITS) + cone_area["u_order/u_staging"]
    west = snap(west_area / (height * density) + HALO, STEP)
    egress_area = unit_area["u_egress"] - cone_area["u_egress/u_prefix"]
    egress = snap(egress_area / (height * density) + HALO, STEP)
    channels = {}
    for key, facing in CHANNELS.items():
        area = sum(cone_area[memory] for memory in facing)
        tallest = max(memories[memory][2] for memory in facing)
        channels[key] = (area, snap(area / (tallest * density) + 2 * HALO, STEP))

    # A grade that keeps an earlier release's floorplan keeps its zones,
    # because the end blocks set the pins' spans and the channels the
    # memories' places. Each kept zone must hold the cells that the netlist
    # gives it.
    if arguments.zones:
        derived = {"west block": west, "egress block": egress}
        derived.update({key.lower().replace("_", " "): value for key, (area, value) in channels.items()})
        for (label, needed), kept in zip(derived.items(), arguments.zones):
            if kept < needed:
                sys.exit(f"the {label} of {kept:.1f} um is narrower than the {needed:.1f} um that its cells need")
            print(f"{label + ' kept':40s} {kept:.1f} um, the cells need {needed:.1f} um")
        west, egress = arguments.zones[:2]
        channels = {key: (area, kept) for (key, (area, value)), kept in zip(channels.items(), arguments.zones[2:])}

    north = west + sum(memories[memory][1] for memory in NORTH_ROW) + channels["CHANNEL_LIST"][1] + channels["CHANNEL_GRID"][1]
    column = max(memories["u_ifft/u_delay7"][1], memories["u_ifft/u_delay8"][1])
    south = egress + column + sum(memories[memory][1] for memory in SOUTH_ROW[2:]) \
        + channels["CHANNEL_DELAY"][1] + channels["CHANNEL_PREFIX"][1]
    middle = width - north - south

    report = [
        ("standard cells, flops as scan flops", f"{cell_area:,.0f} um2"),
        ("memories", f"{memory_area:,.0f} um2"),
        ("core at 54%", f"{core_target:,.0f} um2"),
        ("core as set", f"{width:.3f} x {height:.3f} um ({sites} sites, {rows} rows, {aspect:.2f}:1)"),
        ("starting utilization", f"{100 * utilization:.1f}%"),
        ("die", f"{width + 2 * MARGIN_X:.3f} x {height + 2 * MARGIN_Y:.3f} um "
                f"= {(width + 2 * MARGIN_X) * (height + 2 * MARGIN_Y):,.0f} um2"),
        ("mean cell density beside the memories", f"{100 * density:.1f}%"),
        ("west units and staging pins", f"{west_area:,.0f} um2, block {west:.1f} um"),
        ("egress unit less prefix pins", f"{egress_area:,.0f} um2, block {egress:.1f} um"),
    ]
    for key, (area, value) in channels.items():
        report.append((key.lower().replace("_", " "), f"{area:,.0f} um2, {value:.1f} um"))
    report.append(("full-height middle zone", f"{middle:.1f} um"))
    for label, value in report:
        print(f"{label:40s} {value}")

    settings = [
        "# Written by scripts/outline.py from the synthesized netlist and the memories' LEFs; do not edit.",
        f"export DIE_AREA = 0 0 {width + 2 * MARGIN_X:.3f} {height + 2 * MARGIN_Y:.3f}",
        f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}",
        f"export WEST_BLOCK_WIDTH = {west:.1f}",
        f"export EGRESS_BLOCK_WIDTH = {egress:.1f}",
    ]
    settings += [f"export {key} = {value:.1f}" for key, (area, value) in channels.items()]
    return "\n".join(settings) + "\n"


def main():
    parser = argparse.ArgumentParser(description="outline and zones from the synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="core size in um, kept as given")
    parser.add_argument("--zones", nargs=6, type=float, metavar=("WEST", "EGRESS", "LIST", "GRID", "DELAY", "PREFIX"),
                        help="zone widths in um, kept as given")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    arguments = parser.parse_args()
    settings = derive(arguments)
    if arguments.write:
        open(arguments.write, "w").write(settings)
        print(f"wrote {arguments.write}")
        return
    if open(arguments.check).read() != settings:
        print(f"FAIL {arguments.check} differs from the outline that the netlist gives")
        sys.exit(1)
    print(f"ok   {arguments.check} is the outline that the netlist gives")


if __name__ == "__main__":
    main()
