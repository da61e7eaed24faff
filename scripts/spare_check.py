#!/usr/bin/env python3
import argparse
import bisect
import collections
import glob
import gzip
import math
import os
import re
import subprocess
import sys

SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)$")
FAIL_LIST_LIMIT = 20
EMPTY_RADIUS = 5.0          # a group with no standard cell this close sits in a zone with no logic

# DEF orientation as the matrix (a, b, c, d) that maps (x, y) to (ax + by, cx + dy)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def fail(message):
    sys.exit(f"FAIL {message}")


# PLAN
class Plan:
    def __init__(self, path):
        self.groups = None
        self.tie = None
        self.kinds = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if fields[0] == "groups" and len(fields) == 2:
                    self.groups = int(fields[1])
                elif fields[0] == "tie" and len(fields) == 2:
                    self.tie = fields[1]
                elif fields[0] == "spare" and len(fields) == 4:
                    self.kinds.append((fields[1], fields[2], int(fields[3])))
                else:
                    fail(f"{path}:{number}: cannot read plan line {line.strip()!r}")
        if not self.groups or not self.tie or not self.kinds:
            fail(f"{path}: the plan gives no groups, tie cell or spare kinds")

    def instances(self):
        """Every planned cell as name -> (group, kind, master); the tie cell's kind is 'tie'."""
        cells = {}
        for group in range(self.groups):
            prefix = f"spare_g{group:03d}"
            cells[f"{prefix}_tie"] = (group, "tie", self.tie)
            for kind, master, count in self.kinds:
                for index in range(count):
                    cells[f"{prefix}_{kind}_{index}"] = (group, kind, master)
        return cells


def tie_net(group):
    return f"spare_g{group:03d}_tie_lo"


# LIBRARY
class Library:
    def __init__(self, platform):
        if not platform:
            fail("no platform folder: set PLATFORM_DIR or give --platform")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        libs = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*VT_SS_*.lib*")))
        if not lefs or not libs:
            fail(f"no LEF or SS Liberty files under {platform}")
        self.classes = {}
        self.sizes = {}
        self.pins = collections.defaultdict(dict)
        for path in lefs:
            self.read_lef(path)
        self.outputs = collections.defaultdict(set)
        for path in libs:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro is None:
                    continue
                elif fields[0] == "PIN" and pin is None:
                    pin = fields[1]
                    self.pins[macro][pin] = "SIGNAL"
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
                elif fields[0] == "USE" and pin is not None:
                    self.pins[macro][pin] = fields[1]
                elif fields[0] == "CLASS" and pin is None:
                    self.classes[macro] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "SIZE" and pin is None:
                    self.sizes[macro] = (float(fields[1]), float(fields[3]))

    def read_liberty(self, path):
        cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
        pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
        direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell" not in line and "pin" not in line and "direction" not in line:
                    continue
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    self.outputs[cell].add(pin)

    def known(self, master):
        return master in self.pins and master in self.outputs

    def input_pins(self, master):
        return sorted(pin for pin, use in self.pins[master].items()
                      if use in ("SIGNAL", "CLOCK") and pin not in self.outputs[master])

    def is_clock_pin(self, master, pin):
        return self.pins.get(master, {}).get(pin) == "CLOCK"

    def is_standard(self, master):
        return (self.classes.get(master) == "CORE"
                and not master.startswith(("TAPCELL", "FILLER", "DECAP")))


# DEF
class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.clock_nets = set()
        self.read()

    def read(self):
        section = None
        pending = ""
        net = None
        in_pins = False
        with open(self.path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                    section = None
                    continue
                if section == "components":
                    pending += line
                    if ";" not in line:
                        continue
                    self.add_component(pending)
                    pending = ""
                    continue
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    fields = stripped.split(None, 2)
                    net = fields[1].replace("\\", "")
                    self.nets[net] = []
                    in_pins = True
                    stripped = fields[2] if len(fields) > 2 else ""
                if in_pins:
                    head = re.split(r"[+;]", stripped, maxsplit=1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.nets[net].append((instance.replace("\\", ""), pin))
                    if len(head) < len(stripped):
                        in_pins = False
                if "+ USE CLOCK" in line:
                    self.clock_nets.add(net)
        if self.units is None:
            fail(f"{self.path}: no UNITS DISTANCE MICRONS line")
        if not self.components:
            fail(f"{self.path}: no components read")

    def add_component(self, text):
        fields = text.split()
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{self.path}: cannot read component {text.strip()!r}")
        name = fields[1].replace("\\", "")
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        self.components[name] = (fields[2], status, x, y, orient)

    def connections(self, names):
        """Pin -> net for the named instances, and the terminal count of each of those nets."""
        pins = collections.defaultdict(dict)
        terminals = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance in names:
                    pins[instance][pin] = net
                    terminals[net] = len(members)
        return pins, terminals

    def register_clock_nets(self, library, skip):
        nets = set(self.clock_nets)
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance not in skip and library.is_clock_pin(self.components.get(instance, ("",))[0], pin):
                    nets.add(net)
                    break
        return nets


# NETLIST
class Netlist:
    INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.cells = {}
        self.terminals = collections.Counter()
        for master, name, body in self.INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in self.CONNECTION.findall(body):
                net = net.replace("\\", "").strip()
                if net:
                    pins[pin] = net
                    self.terminals[net] += 1
            self.cells[name.lstrip("\\")] = (master, pins)
        if not self.cells:
            fail(f"{path}: no cells read")
        self.ports = set()
        for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(.*?);", text, re.M):
            self.ports.update(port.strip().lstrip("\\") for port in match.group(1).split(","))
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
            for net in match.groups():
                self.terminals[net.replace("\\", "").strip()] += 1

    def terminal_count(self, net):
        port = net in self.ports or re.sub(r"\[\d+\]$", "", net) in self.ports
        return self.terminals[net] + port

    def register_clock_nets(self, library, skip):
        nets = set()
        for name, (master, pins) in self.cells.items():
            if name in skip:
                continue
            for pin, net in pins.items():
                if library.is_clock_pin(master, pin):
                    nets.add(net)
        return nets


# GDS
# The GDS is read by a Python with KLayout, which prints every instance of
# the top cell whose cell is one of the named masters.
def gds_dump(path, masters):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    wanted = set(masters)
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name not in wanted:
            continue
        trans = instance.dcplx_trans
        origin = trans * db.DPoint(0, 0)
        x_axis = trans * db.DPoint(1, 0) - origin
        y_axis = trans * db.DPoint(0, 1) - origin
        matrix = (round(x_axis.x), round(y_axis.x), round(x_axis.y), round(y_axis.y))
        print(name, *matrix, f"{origin.x:.4f}", f"{origin.y:.4f}")


def read_gds(path, masters):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        fail("PYTHON_EXE is not set, so the GDS cannot be read (it must name a Python with the klayout module)")
    result = subprocess.run([python, os.path.abspath(__file__), "gds-dump", path, *sorted(masters)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path}: the GDS read stopped: {(result.stderr or result.stdout).strip()[-400:]}")
    placed = collections.defaultdict(list)
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unreadable GDS instance line {line!r}")
        matrix = tuple(int(value) for value in fields[1:5])
        key = (round(float(fields[5]) * 1000), round(float(fields[6]) * 1000))
        placed[key].append((fields[0], matrix))
    return placed


def gds_origin(library, master, x, y, orient):
    """Origin in nm of the cell of a DEF placement, whose lower left corner is (x, y) in um."""
    width, height = library.sizes[master]
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(point[0] for point in corners)
    low_y = min(point[1] for point in corners)
    return (round((x - low_x) * 1000), round((y - low_y) * 1000)), (a, b, c, d)


# COUNT
def judge_connections(label, planned, present, pins, terminals, library, clock_nets, problems, used):
    for name in sorted(present):
        group, kind, master = planned[name]
        connected = pins.get(name, {})
        outputs = library.outputs[master]
        if kind == "tie":
            for pin in outputs:
                if connected.get(pin) != tie_net(group):
                    problems.append((label, "untied", f"{name} {pin} drives {connected.get(pin, 'no net')}, not {tie_net(group)}"))
            continue
        if any(terminals.get(connected.get(pin), 0) > 1 for pin in outputs):
            used[label].append(name)
            continue
        for pin in library.input_pins(master):
            net = connected.get(pin)
            if library.is_clock_pin(master, pin):
                if net not in clock_nets:
                    problems.append((label, "untied", f"{name} {pin} is on {net or 'no net'}, not a clock net"))
            elif net != tie_net(group):
                problems.append((label, "untied", f"{name} {pin} is on {net or 'no net'}, not {tie_net(group)}"))


def count(arguments):
    plan = Plan(arguments.plan)
    planned = plan.instances()
    library = Library(arguments.platform)
    for master in {master for _, _, master in planned.values()}:
        if not library.known(master):
            fail(f"{master} of the plan is in no LEF and Liberty of the platform")

    problems = []
    found = collections.OrderedDict()
    used = collections.defaultdict(list)
    labels = []

    def label_of(path):
        label = os.path.basename(path)
        while label in labels:
            label = "+" + label
        labels.append(label)
        return label

    # DEFS
    first = arguments.defs[0] if arguments.defs else None
    placed_path = arguments.placed or first
    placed = None
    if placed_path and placed_path != first:
        if not os.path.isfile(placed_path):
            fail(f"no placed DEF {placed_path}")
        placed = Def(placed_path)
    def_clock_nets = set()
    gds_def = None
    for path in arguments.defs:
        if not os.path.isfile(path):
            fail(f"no DEF {path}")
        layout = Def(path)
        label = label_of(path)
        if placed is None:
            placed = layout
        tally = collections.Counter()
        for name, (group, kind, master) in planned.items():
            component = layout.components.get(name)
            if component is None:
                problems.append((label, "missing", f"{name} ({master})"))
                continue
            if component[0] != master:
                problems.append((label, "resized", f"{name} is {component[0]}, the plan gives {master}"))
                continue
            if component[1] == "UNPLACED":
                problems.append((label, "unplaced", f"{name}"))
                continue
            reference = placed.components.get(name)
            here = (component[2] / layout.units, component[3] / layout.units, component[4])
            if layout is not placed and reference is not None:
                site = (reference[2] / placed.units, reference[3] / placed.units, reference[4])
                if here != site:
                    shift = math.hypot(here[0] - site[0], here[1] - site[1])
                    problems.append((label, "moved", f"{name} to ({here[0]:.3f}, {here[1]:.3f}) {here[2]}, {shift:.3f} um"
                                     f" from its placed site ({site[0]:.3f}, {site[1]:.3f}) {site[2]}"))
                    continue
            tally[kind] += 1
        for name in sorted(layout.components):
            if SPARE_NAME.match(name) and name not in planned:
                problems.append((label, "extra", f"{name} ({layout.components[name][0]}) is not in the plan"))
        spare_names = {name for name in layout.components if SPARE_NAME.match(name)}
        clock_nets = layout.register_clock_nets(library, spare_names)
        def_clock_nets |= clock_nets
        pins, terminals = layout.connections(set(planned))
        present = {name for name in planned if layout.components.get(name, ("",))[0] == planned[name][2]}
        judge_connections(label, planned, present, pins, terminals, library, clock_nets, problems, used)
        found[label] = tally
        gds_def = layout
        print(f"read {path}: {len(layout.components)} components, {len(layout.nets)} nets", flush=True)

    # NETLIST
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"no netlist {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        label = label_of(arguments.netlist)
        tally = collections.Counter()
        for name, (group, kind, master) in planned.items():
            cell = netlist.cells.get(name)
            if cell is None:
                problems.append((label, "missing", f"{name} ({master})"))
            elif cell[0] != master:
                problems.append((label, "resized", f"{name} is {cell[0]}, the plan gives {master}"))
            else:
                tally[kind] += 1
        for name in sorted(netlist.cells):
            if SPARE_NAME.match(name) and name not in planned:
                problems.append((label, "extra", f"{name} ({netlist.cells[name][0]}) is not in the plan"))
        spare_names = {name for name in netlist.cells if SPARE_NAME.match(name)}
        clock_nets = def_clock_nets | netlist.register_clock_nets(library, spare_names) | {"clk"}
        pins = {name: netlist.cells[name][1] for name in planned if name in netlist.cells}
        terminals = {net: netlist.terminal_count(net) for connected in pins.values() for net in connected.values()}
        present = {name for name in pins if netlist.cells[name][0] == planned[name][2]}
        judge_connections(label, planned, present, pins, terminals, library, clock_nets, problems, used)
        found[label] = tally
        print(f"read {arguments.netlist}: {len(netlist.cells)} cells", flush=True)

    # GDS
    if arguments.gds:
        if not os.path.isfile(arguments.gds):
            fail(f"no GDS {arguments.gds}")
        if gds_def is None:
            fail("the GDS check needs a DEF for the spares' placement")
        label = label_of(arguments.gds)
        instances = read_gds(arguments.gds, {master for _, _, master in planned.values()})
        tally = collections.Counter()
        for name, (group, kind, master) in planned.items():
            component = gds_def.components.get(name)
            if component is None or component[0] != master or component[1] == "UNPLACED":
                continue
            x = component[2] / gds_def.units
            y = component[3] / gds_def.units
            origin, matrix = gds_origin(library, master, x, y, component[4])
            there = instances.get(origin, [])
            if (master, matrix) in there:
                tally[kind] += 1
            elif there:
                others = ", ".join(f"{cell} {matrix}" for cell, matrix in there)
                problems.append((label, "resized", f"{name}: the cell at its DEF placement ({x:.3f}, {y:.3f}) {component[4]} is {others}"))
            else:
                problems.append((label, "missing", f"{name}: no {master} at its DEF placement ({x:.3f}, {y:.3f}) {component[4]}"))
        found[label] = tally
        print(f"read {arguments.gds}: spares judged at the placement of {gds_def.path}", flush=True)

    if not found:
        fail("nothing to check: give a DEF, netlist or GDS")

    # TABLE
    print()
    width = max(8, *(len(label) for label in found))
    print(f"{'kind':<7} {'master':<22} {'planned':>8} " + " ".join(f"{label:>{width}}" for label in found))
    rows = [("tie", plan.tie, 1)] + plan.kinds
    for kind, master, per_group in rows:
        cells = per_group * plan.groups
        print(f"{kind:<7} {master:<22} {cells:>8} " + " ".join(f"{found[label][kind]:>{width}}" for label in found))
    total = len(planned)
    print(f"{'all':<7} {'':<22} {total:>8} " + " ".join(f"{sum(found[label].values()):>{width}}" for label in found))

    # USED SPARES
    print()
    for label in found:
        if label in used or arguments.allow_used or arguments.max_used is not None:
            print(f"{label}: {plural(len(used[label]), 'spare')} used" + (f": {' '.join(sorted(used[label]))}" if used[label] else ""))
    if not any(used.values()):
        print(f"used spares: none in {plural(len(found), 'file')}")
    if arguments.max_used is not None:
        for label, names in used.items():
            if len(names) > arguments.max_used:
                problems.append((label, "used", f"{len(names)} spares used, more than {arguments.max_used}"))
    elif not arguments.allow_used:
        for label, names in used.items():
            for name in sorted(names):
                problems.append((label, "used", f"{name} drives a net with another terminal"))

    # VERDICT
    # Moves are listed last. One legalization can shift many spares by a site
    # or a row, and those lines would hide the rarer problems.
    classes = ("missing", "resized", "unplaced", "untied", "extra", "used", "moved")
    problems.sort(key=lambda problem: classes.index(problem[1]))
    if problems:
        tally = collections.Counter((label, kind) for label, kind, _ in problems)
        print()
        print(f"{'problems':<{width}} " + " ".join(f"{kind:>8}" for kind in classes))
        for label in found:
            print(f"{label:<{width}} " + " ".join(f"{tally[label, kind]:>8}" for kind in classes))
    print()
    for label, kind, text in problems[:FAIL_LIST_LIMIT]:
        print(f"FAIL {label}: {kind} {text}")
    if problems:
        print(f"FAIL spare count: {plural(len(problems), 'problem')} in {plural(len(found), 'file')}"
              + (f", the first {FAIL_LIST_LIMIT} listed" if len(problems) > FAIL_LIST_LIMIT else ""))
        return 1
    print(f"spare count: PASS, {total} cells in {plan.groups} groups as planned in {plural(len(found), 'file')}"
          + (f", in place and tied since {os.path.basename(placed_path)}" if placed_path else ", tied"))
    return 0


# REACH
def unit_by_name(name):
    parts = name.split("/")
    if len(parts) < 2:
        return None
    if parts[0] == "u_ifft":
        stage = re.match(r"stage\[(\d+)\]", parts[1]) or re.match(r"u_delay(\d+)$", parts[1])
        return f"u_ifft/stage[{stage.group(1)}]" if stage else "u_ifft"
    return parts[0]


def percentile(ordered, share):
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def reach(arguments):
    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF {arguments.def_file}")
    library = Library(arguments.platform)
    layout = Def(arguments.def_file)
    units = layout.units

    def centre(component):
        master, status, x, y, orient = component
        width, height = library.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # GROUPS
    members = collections.defaultdict(list)
    cells = []
    for name, component in layout.components.items():
        master, status = component[:2]
        if master not in library.classes:
            fail(f"{master} of {name} is in no LEF of the platform")
        match = SPARE_NAME.match(name)
        if match:
            if status == "UNPLACED":
                fail(f"unplaced spare {name}")
            if match.group(2) != "tie":
                members[int(match.group(1))].append(centre(component))
            continue
        if library.is_standard(master):
            if status == "UNPLACED":
                fail(f"unplaced cell {name}")
            cells.append(name)
    if not members:
        fail(f"{arguments.def_file}: no spare groups")
    groups = sorted(members)
    sites = [(sum(x for x, _ in members[g]) / len(members[g]), sum(y for _, y in members[g]) / len(members[g])) for g in groups]

    # UNITS
    # Most cells of the flat netlist lost their hierarchy in synthesis. They
    # take the unit of the nearest named cell that they feed, as the outline
    # does, and cells that reach none are counted as "other".
    spare_names = {name for name in layout.components if SPARE_NAME.match(name)}
    driver = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            master = layout.components.get(instance, ("",))[0]
            if pin in library.outputs.get(master, ()):
                driver[net] = instance
    inputs = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        source = driver.get(net)
        if source is None:
            continue
        for instance, pin in pins:
            if instance != source and instance != "PIN" and instance not in spare_names:
                inputs[instance].append(source)
    unit = {name: unit_by_name(name) for name in layout.components if name not in spare_names}
    named = sum(1 for name in cells if unit[name])
    queue = collections.deque(name for name, value in unit.items() if value)
    while queue:
        name = queue.popleft()
        for source in inputs.get(name, ()):
            if source in unit and unit[source] is None:
                unit[source] = unit[name]
                queue.append(source)

    # DISTANCES
    order = sorted(range(len(sites)), key=lambda k: sites[k][0])
    site_x = [sites[k][0] for k in order]

    def within(x, y, radius):
        low = bisect.bisect_left(site_x, x - radius)
        high = bisect.bisect_right(site_x, x + radius)
        return [(math.hypot(sites[order[k]][0] - x, sites[order[k]][1] - y), order[k]) for k in range(low, high)]

    distance = {}
    points = {}
    for name in cells:
        x, y = points[name] = centre(layout.components[name])
        near = [gap for gap, _ in within(x, y, arguments.reach) if gap <= arguments.reach]
        distance[name] = min(near) if near else min(math.hypot(sx - x, sy - y) for sx, sy in sites)
    ordered = sorted(distance.values())
    farthest = max(cells, key=lambda name: (distance[name], name))

    # GROUPS BY UNIT
    nearby = [collections.Counter() for _ in sites]
    empty = [True] * len(sites)
    for name in cells:
        x, y = points[name]
        for gap, k in within(x, y, max(arguments.reach, EMPTY_RADIUS)):
            if gap <= arguments.reach:
                nearby[k][unit[name] or "other"] += 1
            if gap <= EMPTY_RADIUS:
                empty[k] = False
    owner = [max(counts, key=lambda u: (counts[u], u)) if counts else "none" for counts in nearby]

    print(f"{len(cells)} standard cells, {len(sites)} spare groups in {arguments.def_file}")
    print(f"cells named by unit {named}, by the unit they feed {sum(1 for n in cells if unit[n]) - named},"
          f" other {sum(1 for n in cells if not unit[n])}")
    print()
    print(f"{'unit':<18} {'cells':>7} {'groups':>7} {'cells/group':>12} {'farthest um':>12}")
    table = collections.defaultdict(list)
    for name in cells:
        table[unit[name] or "other"].append(name)
    group_count = collections.Counter(owner)

    def sort_key(name):
        stage = re.search(r"\[(\d+)\]", name)
        return (name == "other", re.sub(r"\[\d+\]", "", name), int(stage.group(1)) if stage else 0)

    for name in sorted(set(table) | set(group_count), key=sort_key):
        members_of = table.get(name, [])
        groups_of = group_count[name]
        ratio = f"{len(members_of) / groups_of:.0f}" if groups_of else "-"
        worst = f"{max(distance[n] for n in members_of):.1f}" if members_of else "-"
        print(f"{name:<18} {len(members_of):>7} {groups_of:>7} {ratio:>12} {worst:>12}")
    print(f"{'all':<18} {len(cells):>7} {len(sites):>7} {len(cells) / len(sites):>12.0f} {ordered[-1]:>12.1f}")
    print()
    print(f"distance to the nearest group: max {ordered[-1]:.2f} um, 99th percentile {percentile(ordered, 0.99):.2f},"
          f" 50th {percentile(ordered, 0.50):.2f}")
    x, y = points[farthest]
    print(f"farthest cell {farthest} ({layout.components[farthest][0]}) at ({x:.2f}, {y:.2f})")
    lonely = [f"spare_g{groups[k]:03d}" for k, flag in enumerate(empty) if flag]
    print(f"groups with no standard cell within {EMPTY_RADIUS:g} um: {len(lonely)}" + (f" ({' '.join(lonely)})" if lonely else ""))
    spread = [max(math.hypot(x - sites[k][0], y - sites[k][1]) for x, y in members[g]) for k, g in enumerate(groups)]
    widest = max(range(len(groups)), key=lambda k: spread[k])
    scattered = [f"spare_g{groups[k]:03d} {spread[k]:.1f}" for k in range(len(groups)) if spread[k] > EMPTY_RADIUS]
    print(f"widest group: spare_g{groups[widest]:03d}, a spare {spread[widest]:.1f} um from the centroid;"
          f" groups with a spare beyond {EMPTY_RADIUS:g} um: {len(scattered)}" + (f" ({', '.join(scattered)} um)" if scattered else ""))

    # VERDICT
    problems = []
    if ordered[-1] > arguments.reach:
        beyond = sum(1 for gap in ordered if gap > arguments.reach)
        problems.append(f"{plural(beyond, 'cell')} beyond {arguments.reach:g} um of a group, the farthest {farthest} at {ordered[-1]:.2f} um")
    if lonely:
        problems.append(f"{plural(len(lonely), 'group')} with no standard cell within {EMPTY_RADIUS:g} um ({' '.join(lonely)})")
    print()
    for problem in problems:
        print(f"FAIL spare reach: {problem}")
    if problems:
        return 1
    print(f"spare reach: PASS, every standard cell within {arguments.reach:g} um of a group (farthest {ordered[-1]:.2f} um)")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "gds-dump":
        gds_dump(sys.argv[2], sys.argv[3:])
        return 0

    parser = argparse.ArgumentParser(description="spare cells of a layout against the spare plan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    modes = parser.add_subparsers(dest="mode", required=True)

    counting = modes.add_parser("count", help="every planned spare in each DEF, the netlist and the GDS")
    counting.add_argument("plan")
    counting.add_argument("defs", nargs="*")
    counting.add_argument("--placed", help="DEF whose spare sites the later DEFs must keep (default: the first DEF)")
    counting.add_argument("--netlist")
    counting.add_argument("--gds", help="judged at the placement of the last DEF")
    counting.add_argument("--allow-used", action="store_true", help="list used spares without failing (ECO variants)")
    counting.add_argument("--max-used", type=int, help="list used spares and fail on more than this many in a file")

    reaching = modes.add_parser("reach", help="distance from every standard cell to its nearest group")
    reaching.add_argument("def_file")
    reaching.add_argument("--reach", type=float, default=25.0)

    arguments = parser.parse_args()
    if arguments.mode == "count":
        return count(arguments)
    return reach(arguments)


if __name__ == "__main__":
    sys.exit(main())
