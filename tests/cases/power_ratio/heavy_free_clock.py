#!/usr/bin/env python3
# A copy of a level's SPEF in which every clock net ahead of the clock gates (a net whose name holds
# "clk" but not "gated_clk") carries a thousand times its ground capacitance, as a tree that burned
# its power whether the engines work or not (59 fF become 59 pF in the engine partition; a hundred
# times still read 8.0%). The design and its workload run are unchanged, so the bench passes, and
# scripts/power_ratio/power_ratio.py must fail on the ratio itself.
import os
import re
import sys

FACTOR = 1000.0

source, target = sys.argv[1:3]
names = {}
heavy = set()
scaled = 0
section = None
net = None
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as text, open(target, "w") as out:
    for line in text:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "net"
            net = fields[1]
            if net in heavy:
                fields[2] = f"{float(fields[2]) * FACTOR:.6g}"
                line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = "other"
        elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
            name = fields[1]
            if "clk" in name and "gated_clk" not in name:
                heavy.add(fields[0])
        elif section == "cap" and net in heavy and len(fields) == 3:
            fields[2] = f"{float(fields[2]) * FACTOR:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        out.write(line)
if not heavy or scaled == 0:
    sys.exit(f"no clock net ahead of the gates in {source}")
print(f"{len(heavy)} free-running clock nets, {scaled} capacitances scaled by {FACTOR:g} in {target}")
