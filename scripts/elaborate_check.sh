#!/usr/bin/env bash
# Usage: scripts/elaborate_check.sh
# Elaborates mlsd_top at each value of ENGINES_PER_PARTITION, set by the define
# MLSD_ENGINES_PER_PARTITION: 1 and 2 must elaborate, 3 must stop with the specification's reason. Exits 1 on any other outcome.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/elaborate

# MACRO STUBS
cat > build/elaborate/macro_stubs.sv <<'STUBS'
(* blackbox *) module tv_sensor (input clk, input enable, input [2:0] select, input start,
                                 output [9:0] code, output done, output alarm); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module TIEHIx1_ASAP7_75t_R (output H); endmodule
(* blackbox *) module TIELOx1_ASAP7_75t_R (output L); endmodule
STUBS
reason="12-sample beats do not divide 64-symbol windows"
status=0

for engines in 1 2 3; do
  log=build/elaborate/engines_$engines.log
  yosys -q -l "$log" -p "read_slang -D MLSD_ENGINES_PER_PARTITION=$engines --top mlsd_top rtl/mlsd_pkg.sv $(ls rtl/*.sv | grep -v mlsd_pkg.sv | tr '\n' ' ') build/elaborate/macro_stubs.sv tb/models/fakeram7_64x28.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v; hierarchy -top mlsd_top" >/dev/null 2>&1
  result=$?
  if [ "$engines" = 3 ]; then
    if [ $result -ne 0 ] && grep -q "$reason" "$log"; then
      echo "ENGINES_PER_PARTITION=3 stopped with the reason"
    else
      echo "ENGINES_PER_PARTITION=3 did not stop with the reason (see $log)"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "ENGINES_PER_PARTITION=$engines elaborated"
  else
    echo "ENGINES_PER_PARTITION=$engines failed to elaborate (see $log)"
    status=1
  fi
done

exit $status
