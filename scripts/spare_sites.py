#!/usr/bin/env python3
import argparse
import math
import random
import sys

BIN = 5.0
EDGE = 5.0                  # no site this close to the core's top or bottom edge
ROOM = 7.0                  # for a cell's place in its bin and the group's spread once legalized


def read_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected 'x y', got {line.strip()!r}")
            cells.append((float(fields[0]), float(fields[1])))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 'x0 y0 x1 y1', got {line.strip()!r}")
            boxes.append(tuple(map(float, fields)))
    return boxes


def inside(point, boxes, margin):
    return any(x0 - margin <= point[0] <= x1 + margin and y0 - margin <= point[1] <= y1 + margin
               for x0, y0, x1, y1 in boxes)


def nearest(point, centers):
    return min(range(len(centers)), key=lambda k: (point[0] - centers[k][0]) ** 2 + (point[1] - centers[k][1]) ** 2)


# Weighted k-means from a seeded start, so that the sites repeat from run to
# run. A mean can fall in a channel or over a memory between two clusters, so
# each site then moves to the nearest bin of dense logic.
def place_sites(points, dense, count, seed):
    weights = [p[2] for p in points]
    generator = random.Random(seed)
    heaviest = max(range(len(points)), key=lambda k: (weights[k], -k))
    centers = [points[heaviest][:2]]
    while len(centers) < count:
        gaps = [w * min((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 for c in centers) for p, w in zip(points, weights)]
        pick = generator.uniform(0, sum(gaps))
        for point, gap in zip(points, gaps):
            pick -= gap
            if pick <= 0:
                break
        centers.append(point[:2])
    for _ in range(60):
        sums = [[0.0, 0.0, 0.0] for _ in centers]
        for (x, y, _), weight in zip(points, weights):
            k = nearest((x, y), centers)
            sums[k][0] += x * weight
            sums[k][1] += y * weight
            sums[k][2] += weight
        moved = [(sx / sw, sy / sw) if sw else centers[k] for k, (sx, sy, sw) in enumerate(sums)]
        if moved == centers:
            break
        centers = moved
    sites = []
    for cx, cy in centers:
        best = min(dense, key=lambda p: ((p[0] - cx) ** 2 + (p[1] - cy) ** 2, p[0], p[1]))
        sites.append((best[0], best[1]))
    return sites


def cover(points, candidates, fallback, sites, aim):
    added = []
    gaps = [min(math.hypot(p[0] - c[0], p[1] - c[1]) for c in sites) for p in points]
    while True:
        farthest = max(range(len(points)), key=lambda k: (gaps[k], -k))
        if gaps[farthest] <= aim:
            return added
        fx, fy, _ = points[farthest]
        near = [c for c in candidates if math.hypot(c[0] - fx, c[1] - fy) <= aim]
        if not near:
            near = [min(fallback, key=lambda c: (math.hypot(c[0] - fx, c[1] - fy), c[0], c[1]))]
        best = max(near, key=lambda c: (sum(p[2] for p, gap in zip(points, gaps)
                                            if gap > aim and math.hypot(p[0] - c[0], p[1] - c[1]) <= aim), -c[0], -c[1]))
        added.append(best[:2])
        gaps = [min(gap, math.hypot(p[0] - best[0], p[1] - best[1])) for p, gap in zip(points, gaps)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell centres in um, one 'x y' a line")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to its group, um")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--memories", required=True, help="memory outlines in um, one 'x0 y0 x1 y1' a line")
    parser.add_argument("--pins", required=True, help="pin centres in um, one 'x y' a line")
    parser.add_argument("--core", required=True, type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Global placement leaves some cells over the memories, which detailed
    # placement moves off them, so those are left out here.
    memories = read_boxes(args.memories)
    cells = [cell for cell in read_cells(args.cells) if not inside(cell, memories, 0.0)]

    # LOGIC DENSITY
    # Each bin stands at the centroid of its cells, so that a site never
    # falls outside the rows that the logic uses.
    bins = {}
    for x, y in cells:
        key = (int(x // BIN), int(y // BIN))
        total = bins.setdefault(key, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    points = [(sx / count, sy / count, count) for _, (sx, sy, count) in sorted(bins.items())]
    mean_weight = len(cells) / len(points)

    # SITES
    # Most groups are drawn to the logic by weighted k-means, so the denser
    # units get more of them. Sparse logic at the edges and in the pin
    # channels would then lie out of reach, so the rest of the groups go
    # where they cover most of what is still uncovered. The split between
    # the two is the first that fits the plan's group count.
    # A group needs room for its largest cells, which the rows next to the
    # core's top and bottom edges rarely have in a pin channel, so a site
    # stands there only for cells that nothing else reaches. The port buffers
    # will stand beside their pins, so the pins are covered too, though no
    # site goes on them.
    bottom, top = args.core[1] + EDGE, args.core[3] - EDGE
    candidates = [p for p in points if bottom <= p[1] <= top]
    dense = [p for p in candidates if p[2] >= 0.25 * mean_weight]
    pins = read_cells(args.pins)
    targets = points + [(x, y, 1) for x, y in pins]
    aim = args.reach - ROOM
    dense_count = args.groups
    while True:
        sites = place_sites(points, dense, dense_count, args.seed)
        added = cover(targets, candidates, points, sites, aim)
        if dense_count + len(added) <= args.groups or dense_count <= len(added):
            sites += added
            break
        dense_count = args.groups - len(added)
    print(f"spare sites: {dense_count} by density, {len(added)} for reach")

    # REACH
    worst = 0.0
    for x, y in cells + pins:
        k = nearest((x, y), sites)
        worst = max(worst, math.hypot(x - sites[k][0], y - sites[k][1]))
    with open(args.output, "w") as handle:
        for x, y in sites:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare sites: {len(sites)} groups over {len(cells)} cells, farthest cell {worst:.1f} um from its group")
    if worst > args.reach:
        sys.exit(f"spare sites: a cell lies {worst:.1f} um from its group, more than {args.reach} um")


if __name__ == "__main__":
    main()
