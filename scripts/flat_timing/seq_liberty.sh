#!/bin/bash
# Usage: scripts/flat_timing/seq_liberty.sh FOLDER PROCESS...  (PROCESS: SS, TT or FF)
#
# OpenSTA drops the kit ICG's conditional clock arc once case analysis holds its test enable, which
# leaves every gated register without a clock in shift mode. This writes the kit's SEQ libraries
# with that condition taken out of the ICG arcs, for the timing sessions to read.
set -u -o pipefail
[ $# -ge 2 ] || { sed -n 2p "$0" >&2; exit 2; }
folder=$1
shift
: "${FLOW_HOME:?FLOW_HOME is not set}"
mkdir -p "$folder" || exit 1
for process in "$@"; do
  for vt in RVT LVT SLVT; do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    awk '
      /^ *cell \(/ { icg = /cell \(ICG/ }
      /timing_type : combinational_fall;/ { fall = icg }
      fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; removed++; next }
      /^ *}/ { fall = 0 }
      { print }
      END { if (removed == 0) exit 1 }
    ' "$library" > "$folder/$(basename "$library")" || {
      echo "cannot write $folder/$(basename "$library"): no conditional ICG clock arc found in $library" >&2
      exit 1
    }
  done
done
