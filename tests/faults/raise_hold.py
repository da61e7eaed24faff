#!/usr/bin/env python3
# Deliberate test bug: the hold constraints of one group of input pins in a
# Liberty file grow by a fixed number of ps, as in a view written with the
# wrong corner's clock.
import re
import sys

source, target, prefix, picoseconds = sys.argv[1:5]
extra = float(picoseconds)
lines = open(source).read().split("\n")

pin = None
raising = False
changed = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        raising = False
        continue
    if "timing()" in line:
        raising = False
    if "timing_type" in line:
        raising = "hold_rising" in line and pin is not None and pin.startswith(prefix)
        continue
    if raising and re.match(r'\s*(values\()?"[-0-9.,]+"', line):
        lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) + extra), line)
        changed += 1

if changed == 0:
    sys.exit("no hold table of pins %s* in %s" % (prefix, source))
open(target, "w").write("\n".join(lines))
print("%d rows of hold tables of %s* raised by %g ps" % (changed, prefix, extra))
