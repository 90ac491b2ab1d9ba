#!/bin/bash
# Usage: tests/cases/flat_timing/short_period.sh SDC OUTPUT
# Writes SDC with every clock period 30% shorter. Flat timing must fail on it.
set -u -o pipefail
[ $# -eq 2 ] || { sed -n 2p "$0" >&2; exit 2; }
mkdir -p "$(dirname "$2")" || exit 1
awk '
  /^create_clock / {
    for (field = 1; field < NF; field++) {
      if ($field == "-period") {
        $(field + 1) = $(field + 1) * 0.7
        changed++
      }
    }
  }
  { print }
  END { if (changed == 0) exit 1 }
' "$1" > "$2"
