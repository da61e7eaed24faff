#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "SN", "CON", "GCLK", "H", "L"}

parser = argparse.ArgumentParser(description="Copy a netlist with the gate behind one output port changed.")
parser.add_argument("--port", required=True, help="output port whose driving gate is changed")
parser.add_argument("--cell", required=True, help="cell expected behind the port buffer")
parser.add_argument("--into", required=True, help="cell that takes its place, with the same pins")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# INSTANCES BY OUTPUT NET
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
driver = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (match, cell, name, pins)

# The port is driven by its own buffer, so the gate is one step further back.
if args.port not in driver:
    sys.exit(f"nothing drives {args.port} in {args.netlist}")
match, cell, name, pins = driver[args.port]
if cell.startswith("BUF"):
    match, cell, name, pins = driver[pins["A"]]
if cell != args.cell:
    sys.exit(f"{name} behind {args.port} is {cell}, not {args.cell}")

start = match.start(1)
changed = text[:start] + args.into + text[start + len(cell):]
with open(args.output, "w") as target:
    target.write(changed)
print(f"{name} behind {args.port}: {cell} changed into {args.into}")
