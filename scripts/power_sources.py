#!/usr/bin/env python3
"""Print the [power] sources of signoff/dlc.toml from the bump sites.

Each bump lands on the M9 strap of its rail nearest its centre through a pad
of 20 um, so the strap is fed at points every 2 um along the pad's length.
The straps are read from the routed DEF.

    python3 scripts/power_sources.py build/views/dlc.def
"""
import re
import sys

PITCH = 50.0
PAD = 20.0
STEP = 2.0

# Bump columns and rows of each rail, as the integration notes give them
SITES = {
    "VDD": {"x": 51.5, "rows": [37.7, 87.7]},
    "VSS": {"x": 51.5, "rows": [12.7, 62.7, 112.7]},
}


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    bottom = top = None
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        found = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", block)
        if found:
            straps[net] = sorted(float(x) / units for x, _, _ in found)
            bottom = float(found[0][1]) / units
            top = float(found[0][2]) / units
    return straps, bottom, top


def main():
    straps, bottom, top = read_straps(sys.argv[1])
    width = max(max(xs) for xs in straps.values())
    for net, site in SITES.items():
        points = []
        column = site["x"]
        while column < width:
            strap = min(straps[net], key=lambda x: abs(x - column))
            if abs(strap - column) > PAD / 2:
                sys.exit(f"no {net} strap under the pad at x = {column}")
            for row in site["rows"]:
                offset = -PAD / 2
                while offset <= PAD / 2:
                    y = row + offset
                    if bottom + 1 < y < top - 1:
                        points.append(f'["M9", {strap:.3f}, {y:.1f}]')
                    offset += STEP
            column += PITCH
        lines = [", ".join(points[index:index + 6]) for index in range(0, len(points), 6)]
        print(f"sources.{net} = [" + ",\n               ".join(lines) + "]")


main()
