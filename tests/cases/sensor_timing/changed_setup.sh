#!/bin/bash
# Usage: tests/cases/sensor_timing/changed_setup.sh LIBERTY OUTPUT
# Writes the sensor view with the first setup table at 0.150 ns instead of 0.200. The view check
# must fail on it.
set -u -o pipefail
[ $# -eq 2 ] || { sed -n 2p "$0" >&2; exit 2; }
mkdir -p "$(dirname "$2")" || exit 1
awk '
  /timing_type : setup_rising;/ && !changed { setup = 1 }
  setup && /values \(/ {
    gsub(/0\.200/, "0.150")
    setup = 0
    changed++
  }
  { print }
  END { if (changed == 0) exit 1 }
' "$1" > "$2"
