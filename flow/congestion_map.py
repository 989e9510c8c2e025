#!/usr/bin/env python3
"""Map of a global route's overflow by tile, from the router's congestion report."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--die", required=True, help="die width and height in um")
parser.add_argument("--tile", type=float, default=100.8)
args = parser.parse_args()

# Each overflowing gcell edge, with its excess tracks
edges = []
excess = None
with open(args.report) as report:
    for line in report:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            excess = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if excess is None:
                raise SystemExit(f"no congestion figure ahead of: {line.strip()}")
            lx, ly, ux, uy = (float(value) for value in found.groups())
            edges.append(((lx + ux) / 2, (ly + uy) / 2, excess))
            excess = None

width, height = (float(value) for value in args.die.split())
columns = int(width // args.tile) + 1
rows = int(height // args.tile) + 1
tiles = collections.Counter()
for x, y, count in edges:
    tiles[(int(x // args.tile), int(y // args.tile))] += count

print(f"{len(edges)} overflowing gcell edges, {sum(count for _, _, count in edges)} tracks over; tracks over by tile of {args.tile:.1f} um")
print("     y\\x" + "".join(f"{column * args.tile:>6.0f}" for column in range(columns)))
for row in reversed(range(rows)):
    print(f"{row * args.tile:8.0f}" + "".join(f"{tiles[(column, row)]:>6d}" if tiles[(column, row)] else "     ." for column in range(columns)))
