#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write the module that joins the original and mutant copies.")
parser.add_argument("copies", help="JSON of the flattened copies")
parser.add_argument("output", help="Verilog of the pair")
parser.add_argument("--apart", action="append", default=[], help="register left out of registers_equal")
parser.add_argument("--show", action="append", default=[], help="register of the original given as an output")
args = parser.parse_args()

PINS = {"clk", "ce_in", "we_in", "addr_in", "wd_in"}

modules = json.load(open(args.copies))["modules"]
original = modules["original"]
mutant = modules["mutant"]
if original["ports"].keys() != mutant["ports"].keys():
    sys.exit("the copies differ in their ports")


def local(name):
    return name.replace(".", "_").replace("[", "_").replace("]", "")


def width(port):
    return len(original["ports"][port]["bits"])


def vector(port):
    return f"[{width(port) - 1}:0] " if width(port) > 1 else ""


inputs = [name for name, port in original["ports"].items() if port["direction"] == "input"]
outputs = [name for name, port in original["ports"].items() if port["direction"] == "output"]
ports = [name for name in outputs if "." not in name]
pins = [name for name in outputs if "." in name and name.split(".")[-1] in PINS]
registers = [name for name in outputs if "." in name and name not in pins]
for name in args.apart + args.show:
    if name not in registers:
        sys.exit(f"{name} is not a register of the copies")

# Every register bit must reach an output, or the invariant misses it.
for copy, module in (("original", original), ("mutant", mutant)):
    exposed = {bit for name in registers for bit in module["ports"][name]["bits"]}
    for cell_name, cell in module["cells"].items():
        if "ff" in cell["type"]:
            missing = [bit for bit in cell["connections"]["Q"] if bit not in exposed]
            if missing:
                sys.exit(f"register {cell_name} of the {copy} has {len(missing)} bits that no output carries")

# MODULE
lines = ["module dlc_order_grid_pair ("]
declarations = [f"    input  wire {vector(name)}{local(name)}" for name in inputs]
declarations += ["    output wire ports_equal", "    output wire pins_equal", "    output wire registers_equal"]
for name in args.apart:
    declarations += [f"    output wire {vector(name)}original_{local(name)}",
                     f"    output wire {vector(name)}mutant_{local(name)}"]
declarations += [f"    output wire {vector(name)}{local(name)}" for name in args.show if name not in args.apart]
lines.append(",\n".join(declarations))
lines.append(");")
lines.append("")

for copy in ("original", "mutant"):
    for name in outputs:
        lines.append(f"    wire {vector(name)}{copy}_{local(name)};")
lines.append("")

for copy in ("original", "mutant"):
    connections = [f"        .\\{name} ({local(name)})" for name in inputs]
    connections += [f"        .\\{name} ({copy}_{local(name)})" for name in outputs]
    lines.append(f"    {copy} {copy} (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")


def equal(names):
    terms = [f"(original_{local(name)} == mutant_{local(name)})" for name in names]
    return " &\n        ".join(terms) if terms else "1'b1"


lines.append(f"    assign ports_equal = {equal(ports)};")
lines.append(f"    assign pins_equal = {equal(pins)};")
lines.append(f"    assign registers_equal = {equal([name for name in registers if name not in args.apart])};")
for name in args.show:
    if name not in args.apart:
        lines.append(f"    assign {local(name)} = original_{local(name)};")
lines.append("")
lines.append("endmodule")

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"{len(ports)} ports, {len(pins)} macro pins, {len(registers)} registers "
      f"({sum(width(name) for name in registers)} bits) compared")
