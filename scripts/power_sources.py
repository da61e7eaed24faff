#!/usr/bin/env python3
"""Print the [power] sources of signoff/dlc_1229.design.toml from the bump sites.

The bumps of each rail stand 50 um apart in both directions. A VDD bump sits
over the centre of the stage 7 delay memory and a VSS bump over that of the
stage 8 memory, where each rail's drop is worst. Each bump lands on the M9
strap of its rail nearest its centre through a pad of 20 um, so the strap is
fed at points every 2 um along the pad's length. Memories and straps are
read from the routed DEF.

    python3 scripts/power_sources.py build/views/dlc.def
"""
import glob
import os
import re
import sys

PITCH = 50.0
PAD = 20.0
STEP = 2.0

ANCHORS = {"VDD": "u_ifft/u_delay7/u_macro", "VSS": "u_ifft/u_delay8/u_macro"}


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


def memory_centres(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    for lef in glob.glob(os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef", "fake*.lef")):
        for name, width, height in re.findall(r"\nMACRO (\S+)\n.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width), float(height))
    centres = {}
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (fake\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[master]
        centres[name.replace("\\", "")] = (float(x) / units + width / 2, float(y) / units + height / 2)
    return centres


def bump_sites(path, width, height):
    centres = memory_centres(path)
    column = centres[ANCHORS["VDD"]][0] % PITCH
    sites = {}
    for net, anchor in ANCHORS.items():
        row = centres[anchor][1] % PITCH
        rows = []
        while row < height:
            rows.append(round(row, 3))
            row += PITCH
        sites[net] = {"x": round(column, 3), "rows": rows}
    return sites


def main():
    straps, bottom, top = read_straps(sys.argv[1])
    width = max(max(xs) for xs in straps.values())
    sites = bump_sites(sys.argv[1], width, top)
    for net, site in sites.items():
        print(f"# {net} bumps: x = {site['x']:.3f} + {PITCH:g}k, y = {', '.join(f'{row:.3f}' for row in site['rows'])}")
    for net, site in sites.items():
        points = []
        # A bump whose pad would reach past the block edge is left to the chip.
        column = site["x"]
        while column < PAD / 2:
            column += PITCH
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
