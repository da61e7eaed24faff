#!/usr/bin/env python3
# Deliberate test bug: the net on one instance pin of a SPEF carries extra
# capacitance at its driver, as a long detour of its wire would.
import re
import sys

source, target, instance, pin, picofarads = sys.argv[1:6]
extra = float(picofarads)
lines = open(source).read().split("\n")

# NAME MAP
code = None
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split(" ", 1)
    if len(fields) == 2 and re.sub(r"\\(.)", r"\1", fields[1]) == instance:
        code = fields[0]
        break
if code is None:
    sys.exit(f"no instance {instance} in {source}")

# NET AND DRIVER
start = next(number for number, line in enumerate(lines) if line.startswith(f"*I {code}:{pin} "))
while not lines[start].startswith("*D_NET "):
    start -= 1
end = lines.index("*END", start)
driver = next(line.split()[1] for line in lines[start:end] if line.startswith("*I ") and line.split()[2] == "O")

for number in range(start, end):
    fields = lines[number].split()
    if len(fields) == 3 and fields[1] == driver:
        lines[number] = f"{fields[0]} {driver} {float(fields[2]) + extra:g}"
        break
else:
    sys.exit(f"no capacitance at {driver}")
_, net, total = lines[start].split()
lines[start] = f"*D_NET {net} {float(total) + extra:g}"
open(target, "w").write("\n".join(lines))
print(f"net {net} on {instance}/{pin} carries {extra:g} pF more at {driver}")
