#!/usr/bin/env python3
# Copies a SPEF with the resistance and capacitance of the clock tree's nets (names starting with
# clknet) multiplied by a factor, as a layout with longer or thinner clock wires would have them.
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_clock_parasitics.py SPEF OUTPUT FACTOR")
source, output, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

names = {}
scaled = 0
in_map = False
in_clock_net = False
section = None
with open(source) as spef, open(output, "w") as copy:
    for line in spef:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif line.startswith("*D_NET"):
            in_map = False
            in_clock_net = names.get(fields[1], fields[1]).startswith("clknet")
            section = None
            if in_clock_net:
                scaled += 1
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
        elif in_clock_net and line.startswith("*END"):
            in_clock_net = False
        elif in_clock_net and line.startswith("*"):
            section = fields[0]
        elif in_clock_net and section in ("*CAP", "*RES") and len(fields) in (3, 4):
            # index, one or two nodes, value
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
        copy.write(line)

if not scaled:
    sys.exit(f"no clock net found in {source}")
print(f"{scaled} clock nets scaled by {factor:g} in {output}")
