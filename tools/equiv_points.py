#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Check that a unit proof found differences at exactly the expected registers.")
parser.add_argument("--report", required=True, help="report_json of the proof")
parser.add_argument("--pairs", required=True, help="table of register bit, reference name and netlist name")
parser.add_argument("--instance", required=True, help="instance of the unit in the top, such as u_regs")
parser.add_argument("--expect", required=True, help="ends that must differ, INSTANCE/FLOP/D one a line")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


try:
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.pairs) as handle:
        pairs = {}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3:
                pairs[fields[1]] = fields[2]
    with open(args.expect) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
except (OSError, json.JSONDecodeError) as error:
    fail(f"cannot read the proof's files: {error}")

prefix = args.instance + "/"
expected = {line for line in lines if line.startswith(prefix)}

# A difference is only a difference with a trace. The list of points must be
# whole, with nothing left undecided.
if report.get("exit_code") != 1:
    fail(f"the proof gave exit {report.get('exit_code')} ({report.get('verdict')}), and a difference (exit 1) is expected")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
if diagnosis.get("undecided", 1) != 0:
    fail(f"{diagnosis.get('undecided')} points were left undecided")
if diagnosis.get("failing_found") != len(failing):
    fail(f"{diagnosis.get('failing_found')} points differ and {len(failing)} are listed")

# The diagnosis pairs registers by name or by behaviour. Two registers whose
# data both differ can be paired with each other by behaviour, and then their
# clocks differ too. Such a crossed point counts both registers, and any other
# point that is not a register's data input fails.
found = set()
crossed = []
for point in failing:
    sides = [re.fullmatch(r"(.+):(\w+)", point.get(side, "")) for side in ("golden", "candidate")]
    if not all(sides) or any(side.group(1) not in pairs for side in sides):
        fail(f"point {point.get('golden')} against {point.get('candidate')} is not a pin of two paired registers")
    registers = {side.group(1) for side in sides}
    if len(registers) == 1 and sides[0].group(2) != "data":
        fail(f"point {point.get('golden')} is not the data input of a paired register")
    if len(registers) > 1:
        crossed.append(f"{point.get('golden')} against {point.get('candidate')}")
    found |= {f"{prefix}{pairs[register]}/D" for register in registers}

for difference in report.get("comparison", {}).get("differences", []):
    print(f"output {difference.get('golden')} differs after {difference.get('frames')} frames")
for point in crossed:
    print(f"crossed     {point}")
for end in sorted(found):
    print(f"{'expected ' if end in expected else 'unexpected'}  {end}")
for end in sorted(expected - found):
    print(f"missing     {end}")
if found != expected:
    fail(f"the registers that differ in {args.instance} are not those of {args.expect}")
print(f"PASS {len(found)} registers of {args.instance} differ, exactly those expected")
