#!/usr/bin/env python3
# A copy of a final netlist with the enable of every clock gate tied high, so that the engines'
# clocks run while they are idle. scripts/power_ratio/power_ratio.py must fail on it.
import os
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    netlist = text.read()
gate = re.compile(r"(ICG\w+\s+\S+\s*\([^;]*?\.ENA\()[^)]*(\))", re.S)
netlist, count = gate.subn(r"\g<1>1'b1\g<2>", netlist)
if count == 0:
    sys.exit(f"no clock gate in {source}")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as text:
    text.write(netlist)
print(f"{count} clock gates tied on in {target}")
