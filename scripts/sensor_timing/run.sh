#!/bin/bash
set -u -o pipefail

usage() {
  cat >&2 <<'EOF'
Usage: scripts/sensor_timing/run.sh [options] TOP LAYOUT [PARASITICS]
  LAYOUT       the top's final netlist, with PARASITICS a folder of {SS,TT,FF}.spef or one SPEF;
               or a placed database (.odb), timed with parasitics estimated from placement
  -m MODE=SDC  a mode and its constraints (default: func and shift from constraints/TOP_MODE.sdc)
  -l LEVEL=DIR a hardened level's timing views, DIR/LEVEL_{ss,tt,ff}.lib (needed with a netlist)
  -b CELLS     hardened levels that may lack a view in a placed database
               (default: mlsd_engine_partition mlsd_distributor)
  -o FOLDER    logs (default: build/sensor_timing/TOP)
  -j JOBS      sessions at a time (default: 2)
  -t SECONDS   time limit of each session (default: 1800)
EOF
  exit 2
}

modes=()
level_views=""
black_boxes="mlsd_engine_partition mlsd_distributor"
output=""
jobs=2
limit=1800
while getopts "m:l:b:o:j:t:" option; do
  case $option in
    m) modes+=("$OPTARG") ;;
    l) [[ $OPTARG == *=* ]] || usage; level_views="$level_views ${OPTARG%%=*} ${OPTARG#*=}" ;;
    b) black_boxes=$OPTARG ;;
    o) output=$OPTARG ;;
    j) jobs=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] && [ $# -le 3 ] || usage
top=$1
layout=$2
parasitics=${3:-}
if [ ${#modes[@]} -eq 0 ]; then
  modes=("func=constraints/${top}_func.sdc" "shift=constraints/${top}_shift.sdc")
fi
output=${output:-build/sensor_timing/$top}
mkdir -p "$output"

# VIEWS
views_result=$(scripts/sensor_timing/check_views.py ss=views/tv_sensor_ss.lib tt=views/tv_sensor_tt.lib ff=views/tv_sensor_ff.lib)
views_status=$?
echo "$views_result"

# LAYOUT
# A netlist is timed with its extracted parasitics in sta; a placed database needs OpenROAD's
# estimate, which makes the figures an early guess
if [[ $layout == *.odb ]]; then
  tool=openroad
  [ -z "$parasitics" ] || usage
else
  tool=sta
  [ -n "$parasitics" ] || usage
fi
for file in "$layout" "${modes[@]#*=}"; do
  if [ ! -r "$file" ]; then
    echo "sensor timing $top: cannot read $file: FAIL"
    exit 1
  fi
done
seq_dir=$output/liberty
scripts/flat_timing/seq_liberty.sh "$seq_dir" SS TT FF || {
  echo "sensor timing $top: cannot write the SEQ libraries: FAIL"
  exit 1
}

# SESSIONS
# One corner a session, each with the sensor's own view and with the specification's window
run_session() {
  local mode=$1 corner=$2 model=$3
  local name=${mode%%=*}_${corner}_$model
  local spef=""
  if [ -d "$parasitics" ]; then
    spef=$parasitics/$corner.spef
  elif [ -n "$parasitics" ]; then
    spef=$parasitics
  fi
  SENSOR_TOP=$top SENSOR_LAYOUT=$layout SENSOR_PARASITICS=$spef SENSOR_CORNER=$corner SENSOR_MODEL=$model \
    SENSOR_MODE=${mode%%=*} SENSOR_SDC=${mode#*=} SENSOR_BLACK_BOXES=$black_boxes SENSOR_LEVEL_VIEWS=$level_views \
    SENSOR_SEQ_DIR=$seq_dir \
    timeout "$limit" $tool -no_init -no_splash -exit scripts/sensor_timing/sensor_timing.tcl \
    > "$output/$name.log" 2>&1
  echo $? > "$output/$name.status"
}

sessions=()
for mode in "${modes[@]}"; do
  for corner in SS TT FF; do
    for model in view window; do
      sessions+=("${mode%%=*}_${corner}_$model")
      rm -f "$output/${mode%%=*}_${corner}_$model.status"
      run_session "$mode" "$corner" "$model" &
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
    done
  done
done
wait

# SUMMARY
failed=$views_status
worst_setup="" worst_hold=""
for session in "${sessions[@]}"; do
  log=$output/$session.log
  status=$(cat "$output/$session.status" 2>/dev/null || echo missing)
  result=$(grep -m1 '^SENSOR TIMING RESULT ' "$log")
  if [ "$status" != 0 ] || [ -z "$result" ]; then
    reason=$(grep -m1 '^SENSOR TIMING ERROR ' "$log" || true)
    [ "$status" = 124 ] && reason="timed out after $limit s"
    echo "$session: session failed (exit $status) ${reason#SENSOR TIMING ERROR }"
    failed=1
    continue
  fi
  echo "${result#SENSOR TIMING RESULT }"
  read -r _ _ _ mode corner model _ setup _ _ setup_pin _ hold _ _ hold_pin _ _ <<< "$result"
  if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < ${worst_setup%% *}) }"; then
    worst_setup="$setup ns ($setup_pin, $mode $corner $model)"
  fi
  if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < ${worst_hold%% *}) }"; then
    worst_hold="$hold ns ($hold_pin, $mode $corner $model)"
  fi
  if [[ $setup == -* ]] || [[ $hold == -* ]]; then
    failed=1
  fi
done

verdict=PASS
[ "$failed" = 0 ] || verdict=FAIL
echo "sensor timing $top on $(basename "$layout"): views ${views_result##*: }, worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}: $verdict"
exit $([ "$failed" = 0 ] && echo 0 || echo 1)
