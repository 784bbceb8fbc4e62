#!/usr/bin/env python3
"""Centres of the spare-cell clusters: every standard cell within a radius of one of them.

Reads the cells' centres after global placement (x y in um, one a line), bins them, and picks
centres among the occupied bins, greedily, until each bin lies within the planning radius of a
centre; then adds centres farthest from the chosen ones until the pool reaches its count.
"""
import argparse
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--radius", type=float, required=True, help="planning radius, um, Manhattan")
    parser.add_argument("--bin", type=float, default=3.0)
    parser.add_argument("--clusters", type=int, default=0, help="at least this many clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    occupied = {}
    for line in open(args.cells):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"unparsed line in {args.cells}: {line.strip()}")
        x, y = float(fields[0]), float(fields[1])
        key = (math.floor(x / args.bin), math.floor(y / args.bin))
        occupied.setdefault(key, []).append((x, y))
    if not occupied:
        sys.exit(f"no cells in {args.cells}")

    # each bin stands for its cells' mean, and a centre goes to the cell nearest its bin's mean
    keys = sorted(occupied)
    points = []
    for key in keys:
        cells = occupied[key]
        mean_x = sum(x for x, _ in cells) / len(cells)
        mean_y = sum(y for _, y in cells) / len(cells)
        points.append(min(cells, key=lambda cell: abs(cell[0] - mean_x) + abs(cell[1] - mean_y)))

    # coverage of every candidate as a bit mask over the bins; a bin's cells lie within two bin widths
    # of the cell that stands for it
    reach = args.radius - 2 * args.bin
    masks = []
    for cx, cy in points:
        mask = 0
        for index, (x, y) in enumerate(points):
            if abs(x - cx) + abs(y - cy) <= reach:
                mask |= 1 << index
        masks.append(mask)

    uncovered = (1 << len(points)) - 1
    chosen = []
    while uncovered:
        best = max(range(len(points)), key=lambda index: (bin(masks[index] & uncovered).count("1"), -index))
        gain = masks[best] & uncovered
        if not gain:
            sys.exit("a bin that no candidate covers")
        chosen.append(best)
        uncovered &= ~gain

    covering = len(chosen)
    while len(chosen) < args.clusters:
        def distance(index):
            x, y = points[index]
            return min(abs(x - points[other][0]) + abs(y - points[other][1]) for other in chosen)
        left = [index for index in range(len(points)) if index not in chosen]
        if not left:
            sys.exit(f"{len(points)} bins hold no more than {len(chosen)} clusters")
        chosen.append(max(left, key=distance))

    with open(args.out, "w") as handle:
        for index in chosen:
            handle.write(f"{points[index][0]:.3f} {points[index][1]:.3f}\n")
    print(f"{len(chosen)} clusters ({covering} to cover {len(points)} bins of {args.bin} um within "
          f"{args.radius} um), {sum(len(cells) for cells in occupied.values())} cells")


if __name__ == "__main__":
    main()
