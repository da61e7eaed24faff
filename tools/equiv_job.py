#!/usr/bin/env python3
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser(description="Write the job file of the equivalence check.")
parser.add_argument("--top", required=True)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--boxes", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--reset-cycles", type=int)
parser.add_argument("--hints")
parser.add_argument("--mode", default="replace", help="'none' leaves the key out")
parser.add_argument("--registers", choices=["paired", "free"])
parser.add_argument("--polarity", choices=["same", "either"])
parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"])
parser.add_argument("--controls", choices=["any", "plain"])
parser.add_argument("--differences", type=int, help="how many points that differ are reported")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("output")
args = parser.parse_args()

# The checker reads one key a line, and a nested list only in block form.
lines = [
    "input_paths:",
    f"  - {quoted([args.golden, args.boxes])}",
    f"  - {quoted([args.candidate, args.boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
]
if args.mode != "none":
    lines.append(f"mode: {args.mode}")
lines += [
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]
if args.registers:
    lines.append(f"registers: {args.registers}")
if args.polarity:
    lines.append(f"polarity: {args.polarity}")
if args.clock_gates:
    lines.append(f"clock_gates: {args.clock_gates}")
if args.controls:
    lines.append(f"controls: {args.controls}")
if args.constant:
    pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines.append(f"constants: {{{pairs}}}")
if args.reset:
    pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
    lines.append(f"reset: {{{pairs}}}")
if args.reset_cycles:
    lines.append(f"reset_cycles: {args.reset_cycles}")
if args.hints:
    lines.append(f"hints: {quoted([args.hints])}")
if args.differences:
    lines.append(f"max_reported_differences: {args.differences}")
lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    f"report_json: {args.report}",
    f"log_file: {args.log}",
]

with open(args.output, "w") as job:
    job.write("\n".join(lines) + "\n")
