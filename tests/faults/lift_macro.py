#!/usr/bin/env python3
# Deliberate test bug: one memory of a placed DEF is lifted off the core edge.
import re
import sys

source, target, instance, microns = sys.argv[1:5]
lines = open(source).read().split("\n")
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
shift = round(float(microns) * units)

for number, line in enumerate(lines):
    match = re.match(r"(    - (\S+) \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \).*)", line)
    if match and re.sub(r"\\(.)", r"\1", match.group(2)) == instance:
        lines[number] = f"{match.group(1)}{int(match.group(3)) + shift}{match.group(4)}"
        break
else:
    sys.exit(f"no placed instance {instance}")
open(target, "w").write("\n".join(lines))
print(f"{instance} lifted by {microns} um")
