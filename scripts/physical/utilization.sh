#!/usr/bin/env bash
# Usage: scripts/physical/utilization.sh LEVEL FINAL_ODB START_ODB
set -o pipefail
level=$1
final=$2
start=$3

# Planned start and routed bound over the box, from the floorplan notes (Partition sizes)
case $level in
  mlsd_engine_partition|mlsd_distributor) planned=0.54; limit=0.58 ;;
  *) echo "UTILIZATION FAIL: no planned utilization for $level"; exit 1 ;;
esac
if [ -z "$start" ]; then
  echo "UTILIZATION FAIL: no start database"
  exit 1
fi

# Cells and taps, and macros, over the core; fill and decap are left out
utilization() {
  if [ ! -s "$1" ]; then
    echo "missing database $1"
    return 1
  fi
  ODB="$1" openroad -no_init -exit "$(dirname "$0")/cells.tcl" 2>&1 | grep -E '^(CELL |AREA |CELLS DONE|Error|\[ERROR)' | awk '
    $1 == "CELL" && NF == 4 && ($2 == "logic" || $2 == "tap") { cells += $4; count++; next }
    $1 == "CELL" && NF == 4 && $2 == "spare" { cells += $4; spares += $4; count++; next }
    $1 == "CELL" && NF == 4 && $2 == "macro" { macros += $4; next }
    $1 == "CELL" && NF == 4 && $2 == "fill" { next }
    $1 == "AREA" && NF == 5 { core = $3; die = $5; next }
    $0 == "CELLS DONE" { done = 1; next }
    { print "unparsed: " $0; failed = 1 }
    END {
      if (failed || !done || !core || !count) {
        exit 1
      }
      printf "%.2f %d %.1f %.1f %.1f %.1f %.1f %.1f\n", 100 * (cells + macros) / core, count, cells, macros, core, 100 * (cells + macros) / die, spares, die
    }
  '
}

result=$(utilization "$final") || {
  echo "$result"
  echo "UTILIZATION FAIL: $final could not be read"
  exit 1
}
read -r share count cells macros core box_share spares die <<< "$result"

before=$(utilization "$start") || {
  echo "$before"
  echo "UTILIZATION FAIL: $start could not be read"
  exit 1
}
read -r _ _ _ _ _ start_share _ _ <<< "$before"

# Spare cells are placed after the start database is written, so their area is added to it.
start_share=$(awk -v share="$start_share" -v spares="$spares" -v die="$die" 'BEGIN { printf "%.2f", share + 100 * spares / die }')

# The box was cut for the planned share of the synthesized cells and macros with scan flops. The
# taps and the SRAMs' LEF outlines, which are larger than their Liberty areas, add up to a point
# and a half at the start.
verdict=$(awk -v start="$start_share" -v final="$box_share" -v planned="$planned" -v limit="$limit" \
  'BEGIN { print (start > 100 * planned + 1.5 || start < 100 * planned - 1.5 || final > 100 * limit ? "FAIL" : "PASS") }')
printf "UTILIZATION %s: %s starts at %.1f%% of the box (planned %.0f%%, within 1.5 points), ends at %.1f%% (at most %.0f%%), %+.1f points; %d cells %.0f um2 (spares %.0f um2) and macros %.0f um2, %.1f%% of the %.0f um2 core\n" \
  "$verdict" "$level" "$start_share" "$(awk -v p="$planned" 'BEGIN { print 100 * p }')" "$box_share" \
  "$(awk -v limit="$limit" 'BEGIN { print 100 * limit }')" "$(awk -v a="$box_share" -v b="$start_share" 'BEGIN { print a - b }')" \
  "$count" "$cells" "$spares" "$macros" "$share" "$core"
[ "$verdict" = PASS ]
