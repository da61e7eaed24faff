#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the RTL with one line of one file changed.")
parser.add_argument("--rtl", required=True, help="folder of the RTL")
parser.add_argument("--file", required=True, help="file to change, by its name in the folder")
parser.add_argument("--line", required=True, type=int, help="line to change, counted from 1")
parser.add_argument("--old", required=True, help="text that the line must hold exactly once")
parser.add_argument("--new", required=True, help="text that takes its place")
parser.add_argument("output", help="folder of the copy, written anew")
args = parser.parse_args()

source = Path(args.rtl) / args.file
if not source.is_file():
    sys.exit(f"{source} not found")
lines = source.read_text().splitlines(keepends=True)
if not 1 <= args.line <= len(lines):
    sys.exit(f"{source} has {len(lines)} lines, no line {args.line}")
line = lines[args.line - 1]
if line.count(args.old) != 1:
    sys.exit(f"{source}:{args.line} does not hold '{args.old}' exactly once: {line.strip()}")
lines[args.line - 1] = line.replace(args.old, args.new)

# COPY
output = Path(args.output)
if output.exists():
    shutil.rmtree(output)
output.mkdir(parents=True)
for path in sorted(Path(args.rtl).glob("*.v")):
    shutil.copy(path, output / path.name)
(output / args.file).write_text("".join(lines))
print(f"{args.file}:{args.line}: {line.strip()}  ->  {lines[args.line - 1].strip()}")
