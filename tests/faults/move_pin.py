#!/usr/bin/env python3
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
match = re.search(r"(\n  PIN " + re.escape(pin) + r"\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)( ;)", text, re.S)
if not match:
    raise SystemExit(f"no pin {pin} in {source}")
x1, y1, x2, y2 = (float(value) for value in match.groups()[1:5])
moved = f"{match.group(1)}{x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g}{match.group(6)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {pin} by {shift} um in {target}")
