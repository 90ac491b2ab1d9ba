#!/bin/sh
# Usage: scripts/check_slvt.sh build/LEVEL/placed_cells.txt
# Fails when SLVT cells are more than 35% of the standard cells.
awk '
  /_ASAP7_75t_(R|L|SL)$/ { cells++ }
  /_ASAP7_75t_SL$/ { slvt++ }
  END {
    share = cells ? 100 * slvt / cells : 0
    printf "SLVT %d of %d cells, %.1f%% (limit 35%%)\n", slvt, cells, share
    exit share > 35
  }
' "$1"
