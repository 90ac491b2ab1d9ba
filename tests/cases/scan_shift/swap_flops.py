#!/usr/bin/env python3
import re
import sys


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


if len(sys.argv) != 6:
    sys.exit("usage: swap_flops.py NETLIST SCAN_CHAINS CHAIN POSITION OUTPUT")
netlist, chain_file, chain, position, output = sys.argv[1:]
position = int(position)

flops = []
current = None
with open(chain_file) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "chain":
            current = fields[1]
        elif fields and current == chain:
            flops.append(fields[0])
if len(flops) < position + 3:
    sys.exit(f"chain {chain} has {len(flops)} flops, too few to swap at {position}")

with open(netlist) as handle:
    text = handle.read()

# scan input net of each of the three flops
places = []
for flop in flops[position:position + 3]:
    start = text.find(" " + verilog_name(flop) + " (")
    if start < 0:
        start = text.find(" " + verilog_name(flop) + "(")
    if start < 0:
        sys.exit(f"flop {flop} not found in {netlist}")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"flop {flop} has no SI connection")
    places.append((start + match.start(1), start + match.end(1), match.group(1)))

# ROTATION
# The flops at POSITION and POSITION + 1 change places while the chain keeps its length and ends:
# the first takes the net that fed the third, the second takes the first's, the third the second's.
first, second, third = places
nets = {first: third[2], second: first[2], third: second[2]}
for (start, end, _), net in sorted(nets.items(), reverse=True):
    text = text[:start] + net + text[end:]

with open(output, "w") as handle:
    handle.write(text)
print(f"chain {chain}: {flops[position]} and {flops[position + 1]} swapped in {output}")
