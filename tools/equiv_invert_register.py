#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with an inverter put in front of the D pin of one flip-flop.")
parser.add_argument("--register", required=True, help="flip-flop instance name, without the suffix that synthesis adds")
parser.add_argument("--inverter", required=True, help="inverter cell with pins A and Y")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Synthesis names a flop as the register bit followed by $ and its kind.
instance = re.compile(r"^\s*(\w+)\s+\\?" + re.escape(args.register) + r"(\$\S*)?\s*\((.*?)\);\n",
                      re.MULTILINE | re.DOTALL)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"{len(matches)} instances named {args.register} in {args.netlist}, one expected")
match = matches[0]
cell = match.group(1)
d_pin = re.search(r"\.D\(([^()]*)\)", match.group(0))
if not d_pin:
    sys.exit(f"{args.register} ({cell}) has no D pin")

net = d_pin.group(1).strip()
inverted = "mutant_inverted_d"
flop = match.group(0)
flop = flop[:d_pin.start(1)] + inverted + flop[d_pin.end(1):]
inverter = f"  wire {inverted};\n  {args.inverter} mutant_inverter (\n    .A({net}),\n    .Y({inverted})\n  );\n"
text = text[:match.start()] + inverter + flop + text[match.end():]

with open(args.output, "w") as target:
    target.write(text)
print(f"{args.register} ({cell}): D now takes {args.inverter} of {net}")
