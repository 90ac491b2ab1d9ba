#!/usr/bin/env python3
# Copies the top's drc markers with the first M4.W.3 marker moved west of the distributor, into
# the top's own area, where no partition holds an SRAM.
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_sram_marker.py MARKERS OUTPUT")
source, output = sys.argv[1:]

moved = None
with open(source) as markers, open(output, "w") as copy:
    for line in markers:
        if moved is None and line.split()[:1] == ["M4.W.3"]:
            moved = line.strip()
            line = "M4.W.3 5.0 100.0 5.0 100.096\n"
        copy.write(line)

if moved is None:
    sys.exit(f"no M4.W.3 marker in {source}")
print(f"moved '{moved}' to (5.0, 100.0) in {output}")
