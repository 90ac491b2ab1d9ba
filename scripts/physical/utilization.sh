#!/usr/bin/env bash
# Usage: scripts/physical/utilization.sh LEVEL FINAL_ODB [PLACED_ODB]
set -o pipefail
level=$1
final=$2
placed=$3
settings=flow/$level.tcl

# The limit is the top of the level's utilization range in its flow settings, which the placed
# database is held to as well.
limit=$(sed -n 's/^set utilization_range {[0-9.]* \([0-9.]*\)}$/\1/p' "$settings" 2>/dev/null)
if [ -z "$limit" ]; then
  echo "UTILIZATION FAIL: no utilization_range in $settings"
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
    $1 == "CELL" && NF == 4 && $2 == "macro" { macros += $4; next }
    $1 == "CELL" && NF == 4 && $2 == "fill" { next }
    $1 == "AREA" && NF == 5 { core = $3; die = $5; next }
    $0 == "CELLS DONE" { done = 1; next }
    { print "unparsed: " $0; failed = 1 }
    END {
      if (failed || !done || !core || !count) {
        exit 1
      }
      printf "%.2f %d %.1f %.1f %.1f %.1f\n", 100 * (cells + macros) / core, count, cells, macros, core, 100 * (cells + macros) / die
    }
  '
}

result=$(utilization "$final") || {
  echo "$result"
  echo "UTILIZATION FAIL: $final could not be read"
  exit 1
}
read -r share count cells macros core box_share <<< "$result"

growth=""
if [ -n "$placed" ]; then
  before=$(utilization "$placed") || {
    echo "$before"
    echo "UTILIZATION FAIL: $placed could not be read"
    exit 1
  }
  read -r placed_share _ <<< "$before"
  growth=$(awk -v final="$share" -v placed="$placed_share" 'BEGIN { printf ", %.1f%% when placed, %+.1f points", placed, final - placed }')
fi

verdict=$(awk -v share="$share" -v limit="$limit" 'BEGIN { print (share > 100 * limit ? "FAIL" : "PASS") }')
printf "UTILIZATION %s: %s %.1f%% of the %.0f um2 core (%.1f%% of the box), %d cells %.0f um2 and macros %.0f um2%s; limit %.0f%%\n" \
  "$verdict" "$level" "$share" "$core" "$box_share" "$count" "$cells" "$macros" "$growth" "$(awk -v limit="$limit" 'BEGIN { print 100 * limit }')"
[ "$verdict" = PASS ]
