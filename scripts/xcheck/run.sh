#!/bin/bash
# Usage: scripts/xcheck/run.sh [+no_core_reset] [+no_apb_reset] [+short_reset]
#
# Four-state Icarus simulation of mlsd_top: both resets at their minimum lengths, a few APB
# accesses and windows, and a check at every clock edge after the resets that llr_valid,
# apb_pready, apb_pslverr, feed_valid and the engines' result_valid are never unknown (and
# llr_data and apb_prdata not when they are valid). Exits non-zero on any unknown.
#
# The options remove or shorten a reset to show that the check fails, and each does (exit 1):
#   +no_core_reset  "XCHECK unknown llr_valid at 39.0 ns", feed_valid and result_valid too
#   +no_apb_reset   "XCHECK unknown apb_pready at 123.3 ns"
#   +short_reset    "XCHECK unknown apb_pready at 13.3 ns", and the RTL's assertions fail on X
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/xcheck
mkdir -p "$out"

# Icarus cannot compile two variable indices into a packed array: the LMS and the engine are read
# from copies with one-row accesses (scripts/xcheck/icarus_rows.py), the rest of the RTL as it stands.
for file in mlsd_lms.sv mlsd_engine.sv; do
  scripts/xcheck/icarus_rows.py "rtl/$file" "$out/$file" || {
    echo "XCHECK FAIL: no copy of rtl/$file for Icarus"
    exit 1
  }
done
sources=(rtl/mlsd_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    rtl/mlsd_pkg.sv) ;;
    rtl/mlsd_lms.sv|rtl/mlsd_engine.sv) sources+=("$out/$(basename "$file")") ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tb/models/*.v tb/models/tv_sensor_pkg.sv tb/models/tv_sensor.sv scripts/xcheck/mlsd_xcheck_tb.sv)

# Icarus warns about constant selects in always_comb and assertions in always_ff; both are harmless here
iverilog -g2012 -o "$out/xcheck.vvp" -s mlsd_xcheck_tb "${sources[@]}" > "$out/compile.log" 2>&1 || {
  grep -v "sorry: constant selects\|cannot be synthesized" "$out/compile.log" | head -20
  echo "XCHECK FAIL: the RTL does not compile in Icarus"
  exit 1
}

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || true
grep "^XCHECK\|ERROR\|Error" "$out/run.log" | head -20 || true

# a failed assertion of the RTL fails the check too
if grep -q "ERROR\|Error" "$out/run.log"; then
  echo "XCHECK FAIL: assertions failed, see $out/run.log"
  exit 1
fi
grep -q "^XCHECK PASS" "$out/run.log"
