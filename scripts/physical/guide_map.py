#!/usr/bin/env python3
"""Prints the guides of chosen nets and a map of how many nets' guides cover each cell of a grid
on one layer, as a share of that layer's tracks.

Usage: guide_map.py GUIDES LAYER X1 Y1 X2 Y2 STEP [NET ...]   (um; the file of route_guides.tcl)
"""
import collections
import sys

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M3", "M5", "M7"}

path, layer = sys.argv[1], sys.argv[2]
x1, y1, x2, y2, step = map(float, sys.argv[3:8])
chosen = sys.argv[8:]

guides = collections.defaultdict(list)
with open(path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"unparsed line: {line.strip()}")
        guides[fields[0]].append((fields[1], *map(float, fields[2:])))

for net in chosen:
    if net not in guides:
        sys.exit(f"no guides of {net}")
    print(f"net {net}")
    for guide_layer, gx1, gy1, gx2, gy2 in sorted(guides[net]):
        print(f"  {guide_layer} ({gx1:.2f}, {gy1:.2f}) ({gx2:.2f}, {gy2:.2f})")

columns = int(round((x2 - x1) / step))
rows = int(round((y2 - y1) / step))
tracks = step / PITCH[layer]
cover = [[set() for _ in range(columns)] for _ in range(rows)]
for net, boxes in guides.items():
    for guide_layer, gx1, gy1, gx2, gy2 in boxes:
        if guide_layer != layer:
            continue
        for row in range(rows):
            cy1, cy2 = y1 + row * step, y1 + (row + 1) * step
            if gy2 <= cy1 or gy1 >= cy2:
                continue
            for column in range(columns):
                cx1, cx2 = x1 + column * step, x1 + (column + 1) * step
                if gx2 > cx1 and gx1 < cx2:
                    cover[row][column].add(net)
direction = "vertical" if layer in VERTICAL else "horizontal"
print(f"{layer} ({direction}, {tracks:.0f} tracks a {step:g} um cell): nets per cell in percent of tracks, "
      f"x {x1:g} to {x2:g} um, y {y2:g} (top) to {y1:g} um")
for row in reversed(range(rows)):
    cells = " ".join(f"{min(999, round(100 * len(cover[row][column]) / tracks)):3d}" for column in range(columns))
    print(f"{y1 + row * step:6.1f} {cells}")
