#!/usr/bin/env python3
# Copies a SPEF without the parasitics of the clock tree's nets (names starting with clknet), as a
# truncated extraction would leave them.
import sys

if len(sys.argv) != 3:
    sys.exit("usage: strip_clock_parasitics.py SPEF OUTPUT")
source, output = sys.argv[1:]

names = {}
dropped = 0
skipping = False
with open(source) as spef, open(output, "w") as copy:
    in_map = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2:
            index, name = line.split()
            names[index] = name
        elif line.startswith("*D_NET"):
            in_map = False
            skipping = names.get(line.split()[1], line.split()[1]).startswith("clknet")
            dropped += skipping
        if not skipping:
            copy.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if not dropped:
    sys.exit(f"no clock net found in {source}")
print(f"{dropped} clock nets left out of {output}")
