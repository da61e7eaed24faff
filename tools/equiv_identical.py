#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser(description="Compare the RTL files of two releases by their SHA-256 digests.")
parser.add_argument("--release", required=True, help="RTL folder of the earlier release")
parser.add_argument("--current", required=True, help="RTL folder of the current release")
parser.add_argument("--require", action="append", default=[], help="file that must be identical")
parser.add_argument("--table", required=True, help="table of file, both digests and result")
args = parser.parse_args()


def digests(folder):
    return {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in pathlib.Path(folder).glob("*.v")}


release = digests(args.release)
current = digests(args.current)

rows = []
for name in sorted(release.keys() | current.keys()):
    before = release.get(name, "-")
    after = current.get(name, "-")
    if before == "-" or after == "-":
        result = "only in one release"
    else:
        result = "identical" if before == after else "changed"
    rows.append((name, before, after, result))

with open(args.table, "w") as table:
    table.write("# file\trelease\tcurrent\tresult\n")
    for row in rows:
        table.write("\t".join(row) + "\n")

identical = [name for name, _, _, result in rows if result == "identical"]
changed = [name for name, _, _, result in rows if result != "identical"]
print(f"identical ({len(identical)}): {' '.join(identical)}")
print(f"changed ({len(changed)}): {' '.join(changed)}")

# Each file that no unit proof covers must be identical, or the release
# check would pass with part of the design never compared.
missing = [name for name in args.require if name not in identical]
if missing:
    sys.exit(f"not identical, and covered by no proof: {' '.join(missing)}")
