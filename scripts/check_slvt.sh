#!/usr/bin/env bash
# Usage: scripts/check_slvt.sh build/LEVEL/final.odb (or build/LEVEL/placed_cells.txt)
# Fails when SLVT cells are more than 35% of the standard cells; fill, decap and taps are left out.
set -o pipefail
input=$1
if [ ! -s "$input" ]; then
  echo "SLVT FAIL: no cells in '$input'"
  exit 1
fi

# A database is listed by scripts/physical/cells.tcl, a placed cell list is read as it stands.
case "$input" in
  *.odb)
    cells() {
      ODB="$input" openroad -no_init -exit "$(dirname "$0")/physical/cells.tcl" 2>&1 | grep -E '^(CELL |CELLS DONE|Error|\[ERROR)'
    }
    ;;
  *)
    cells() {
      awk '
        /^TAPCELL/ { print "CELL tap", $1, 0; next }
        /^(FILLER|DECAP)/ { print "CELL fill", $1, 0; next }
        /_ASAP7_75t_(R|L|SL)$/ { print "CELL logic", $1, 0; next }
        NF == 1 { print "CELL macro", $1, 0; next }
        { print }
        END { print "CELLS DONE" }
      ' "$input"
    }
    ;;
esac

cells | awk -v input="$input" '
  $1 == "CELL" && NF == 4 && $2 == "logic" && $3 ~ /_ASAP7_75t_(R|L|SL)$/ {
    count++
    area += $4
    if ($3 ~ /_SL$/) {
      slvt++
      slvt_area += $4
    }
    next
  }
  $1 == "CELL" && NF == 4 && $2 != "logic" { next }
  $0 == "CELLS DONE" { done = 1; next }
  { unparsed++; if (!first) first = $0 }
  END {
    if (unparsed || !done || !count) {
      printf "SLVT FAIL: %s could not be read (%d unparsed lines, first: %s)\n", input, unparsed, first
      exit 1
    }
    share = 100 * slvt / count
    printf "SLVT %s: %d of %d standard cells, %.1f%% (limit 35%%)%s\n", (share > 35 ? "FAIL" : "PASS"), \
      slvt, count, share, (area > 0 ? sprintf(", %.1f%% of their area", 100 * slvt_area / area) : "")
    exit share > 35
  }
'
