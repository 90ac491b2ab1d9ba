#!/bin/bash
# Usage: tests/cases/sensor_timing/short_apb_period.sh SDC OUTPUT
# Writes SDC with an apb_clk period of 700 ps. Less its 300 ps setup uncertainty, that leaves the
# sensor's outputs, valid 600 ps after its clock, too little time, so sensor timing must fail setup.
set -u -o pipefail
[ $# -eq 2 ] || { sed -n 2p "$0" >&2; exit 2; }
mkdir -p "$(dirname "$2")" || exit 1
awk '
  /^create_clock -name apb_clk / {
    for (field = 1; field < NF; field++) {
      if ($field == "-period") {
        $(field + 1) = 700
        changed++
      }
    }
  }
  { print }
  END { if (changed == 0) exit 1 }
' "$1" > "$2"
