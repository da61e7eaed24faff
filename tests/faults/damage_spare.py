#!/usr/bin/env python3
# Deliberate test bug: one spare cell or group of a DEF is removed, resized or
# moved, every group but one is removed, or a spare's instance is deleted
# from a GDS.
import re
import sys

mode, source, target, instance = sys.argv[1:5]
argument = sys.argv[5] if len(sys.argv) > 5 else None

if mode == "gds":
    # The GDS holds no instance names, so the instance of the spare's master
    # whose corner lies nearest the spare's DEF placement is taken.
    import klayout.db as db

    text = open(argument).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match = re.search(rf"^    - {re.escape(instance)} (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"no placed instance {instance} in {argument}")
    master, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    candidates = [item for item in top.each_inst() if item.cell.name == master]
    if not candidates:
        sys.exit(f"no instance of {master} in {source}")
    nearest = min(candidates, key=lambda item: (item.dbbox().left - x) ** 2 + (item.dbbox().bottom - y) ** 2)
    box = nearest.dbbox()
    nearest.delete()
    layout.write(target)
    print(f"{instance} ({master}) deleted from the GDS at ({box.left:.3f}, {box.bottom:.3f}), its DEF placement ({x:.3f}, {y:.3f})")
    sys.exit(0)

lines = open(source).read().split("\n")
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
group = mode in ("remove", "keep") and re.fullmatch(r"spare_g\d+", instance)
if mode == "keep":
    names = rf"spare_g(?!{instance.removeprefix('spare_g')}_)\d+_\w+"
elif group:
    names = rf"{re.escape(instance)}_\w+"
else:
    names = re.escape(instance)
pattern = re.compile(rf"(    - {names} )(\S+)( \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)")
number, match = next(((number, pattern.match(line)) for number, line in enumerate(lines) if pattern.match(line)), (None, None))
if match is None:
    sys.exit(f"no placed instance {instance}")

if mode in ("remove", "keep"):
    # The instance, every cell of a group named as spare_gNNN, or with keep
    # every cell of the other groups, leaves the components and every net
    # that names it.
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = lines.index("END COMPONENTS")
    component = re.compile(rf"    - {names} ")
    kept = [line for line in lines[start + 1:end] if not component.match(line)]
    removed = end - start - 1 - len(kept)
    kept = lines[:start] + [f"COMPONENTS {int(lines[start].split()[1]) - removed} ;"] + kept + lines[end:]
    terminal = re.compile(rf"\( {names} \S+ \) ?")
    lines = [terminal.sub("", line) if "spare_g" in line else line for line in kept]
    print(f"{instance} {'kept' if mode == 'keep' else 'removed'}, {removed} cells removed")
elif mode == "resize":
    lines[number] = f"{match.group(1)}{argument}{match.group(3)}{match.group(4)}{match.group(5)}"
    print(f"{instance} resized from {match.group(2)} to {argument}")
elif mode == "move":
    shift = round(float(argument) * units)
    lines[number] = f"{match.group(1)}{match.group(2)}{match.group(3)}{int(match.group(4)) + shift}{match.group(5)}"
    print(f"{instance} moved {argument} um east")
else:
    sys.exit(f"unknown mode {mode}: remove, keep, resize, move or gds")
open(target, "w").write("\n".join(lines))
