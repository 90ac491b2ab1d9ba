#!/bin/bash
set -u -o pipefail

usage() {
  cat >&2 <<'EOF'
Usage: scripts/flat_timing/run.sh [options] TOP TOP_RUN [LEVEL=RUN ...]
  TOP_RUN, RUN  sign-off run folders holding layout/final.v and parasitics/{SS,FF}.spef
  LEVEL         a hardened level that TOP instantiates; every instance of it gets RUN's parasitics
  -m MODE=SDC   a mode and its constraints (default: func and shift from constraints/TOP_MODE.sdc)
  -a PORTS      asynchronous inputs, bounded by set_max_delay without an input delay
  -o FOLDER     logs (default: build/flat_timing/TOP)
  -j JOBS       sessions at a time (default: 2)
  -t SECONDS    time limit of each session (default: 3600)
EOF
  exit 2
}

modes=()
asynchronous_inputs=""
output=""
jobs=2
limit=3600
while getopts "m:a:o:j:t:" option; do
  case $option in
    m) modes+=("$OPTARG") ;;
    a) asynchronous_inputs=$OPTARG ;;
    o) output=$OPTARG ;;
    j) jobs=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
top=$1
levels="$top $2"
shift 2
for level in "$@"; do
  [[ $level == *=* ]] || usage
  levels="$levels ${level%%=*} ${level#*=}"
done
if [ ${#modes[@]} -eq 0 ]; then
  modes=("func=constraints/${top}_func.sdc" "shift=constraints/${top}_shift.sdc")
fi
output=${output:-build/flat_timing/$top}
mkdir -p "$output"

for mode in "${modes[@]}"; do
  if [ ! -r "${mode#*=}" ]; then
    echo "flat timing $top: cannot read ${mode#*=}: FAIL"
    exit 1
  fi
done

# The kit's SEQ libraries, with the ICG clock arc that shift mode needs
seq_dir=$output/liberty
scripts/flat_timing/seq_liberty.sh "$seq_dir" SS FF || {
  echo "flat timing $top: cannot write the SEQ libraries: FAIL"
  exit 1
}

# SESSIONS
# One corner and one mode a session: several corners in one session mix their clock latencies
run_session() {
  local mode=$1 corner=$2
  FLAT_TOP=$top FLAT_LEVELS=$levels FLAT_CORNER=$corner FLAT_MODE=${mode%%=*} FLAT_SDC=${mode#*=} \
    FLAT_ASYNCHRONOUS_INPUTS=$asynchronous_inputs FLAT_SEQ_DIR=$seq_dir FLAT_OUTPUT=$output \
    timeout "$limit" sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl \
    > "$output/${mode%%=*}_$corner.log" 2>&1
  echo $? > "$output/${mode%%=*}_$corner.status"
}

sessions=()
for mode in "${modes[@]}"; do
  for corner in slow fast; do
    sessions+=("${mode%%=*}_$corner")
    rm -f "$output/${mode%%=*}_$corner.status"
    run_session "$mode" "$corner" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# SUMMARY
# Each session must end with its result line and exit 0; anything else is a failure
failed=0
worst_setup="" worst_hold="" unconstrained=0
for session in "${sessions[@]}"; do
  log=$output/$session.log
  status=$(cat "$output/$session.status" 2>/dev/null || echo missing)
  result=$(grep -m1 '^FLAT TIMING RESULT ' "$log")
  if [ "$status" != 0 ] || [ -z "$result" ]; then
    reason=$(grep -m1 '^FLAT TIMING ERROR ' "$log" || true)
    [ "$status" = 124 ] && reason="timed out after $limit s"
    echo "$session: session failed (exit $status) ${reason#FLAT TIMING ERROR }"
    failed=1
    continue
  fi
  echo "${result#FLAT TIMING RESULT }"
  read -r _ _ _ mode corner _ setup _ setup_misses _ _ hold _ hold_misses _ _ endpoints <<< "$result"
  if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < ${worst_setup%% *}) }"; then
    worst_setup="$setup ns ($mode $corner)"
  fi
  if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < ${worst_hold%% *}) }"; then
    worst_hold="$hold ns ($mode $corner)"
  fi
  unconstrained=$((unconstrained + endpoints))
  if [ "$setup_misses" != 0 ] || [ "$hold_misses" != 0 ] || [ "$endpoints" != 0 ] || [[ $setup == -* ]] || [[ $hold == -* ]]; then
    failed=1
  fi
done

verdict=PASS
[ $failed = 0 ] || verdict=FAIL
echo "flat timing $top: worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}, $unconstrained unconstrained endpoints: $verdict"
exit $failed
