#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

case_file="${1:-}"
export SIGNOFF_LANE="${SIGNOFF_LANE:-build/signoff/drv_lane}"
export SIGNOFF_TOP="${SIGNOFF_TOP:-build/signoff/drv_top}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export FLAT_TIMING_OUT="${FLAT_TIMING_OUT:-build/checks/flat_timing}"
sessions="${FLAT_TIMING_SESSIONS:-func:SS func:FF func:TT shift:SS shift:FF shift:TT}"
time_limit="${FLAT_TIMING_TIMEOUT:-1800}"

# a miss exits with 1, a check that cannot run with 2
cannot_run() {
  echo "flat_timing: FAIL cannot run: $*"
  exit 2
}

for tool in sta timeout python3; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "missing case $case_file"
for run in "$SIGNOFF_LANE" "$SIGNOFF_TOP"; do
  [ -f "$run/layout/final.v" ] || cannot_run "missing $run/layout/final.v (no sign-off run of that level)"
done
export FLAT_TIMING_CASE="$case_file"
mkdir -p "$FLAT_TIMING_OUT"

# two sessions at a time, each on one thread
pids=()
logs=()
for session in $sessions; do
  mode="${session%:*}"
  corner="${session#*:}"
  log="$FLAT_TIMING_OUT/${mode}_$corner.log"
  rm -f "$log"
  FLAT_MODE="$mode" FLAT_CORNER="$corner" timeout "$time_limit" sta -no_init -no_splash -exit checks/flat_timing.tcl > "$log" 2>&1 &
  pids+=($!)
  logs+=("$log")
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

# Every line of a log is the session's own, or a warning listed here with its reason. The top's constraints
# bound each dac reset to the lane's pin, which is no endpoint once the lane is a netlist. The flat lanes'
# constraints bound it to the synchronizers instead. A lane left as a box fails the session's link item.
known_warnings='^Warning 1551: (.*/)?sdc/drv_top\.tcl line [0-9]+, '"'"'u_lane[0-3]/lclk_rst_n'"'"' is not a valid endpoint\.$'
known_warnings+='|^Warning 1010: No common period was found between clocks core_clk and cfg_clk\.$'
known_warnings+='|^Warning 198: .* module drv_lane not found\. Creating black box for u_lane[0-3]\.$'
result=0
launch_to_pin=""
for index in "${!logs[@]}"; do
  log="${logs[$index]}"
  status="${statuses[$index]}"
  KNOWN="$known_warnings" awk -v log_name="$log" '
    function trouble(text) { print "flat_timing: FAIL cannot run: " text; bad = 1 }
    /^flat_timing: done / { done = 1; next }
    /^flat_timing: / { print; next }
    $0 ~ ENVIRON["KNOWN"] { next }
    { trouble("unparsed line in " log_name ": " $0) }
    END { if (!done) trouble("the session in " log_name " did not finish"); exit bad ? 2 : 0 }
  ' "$log"
  parsed=$?
  if [ "$parsed" -ne 0 ] || [ "$status" -ge 2 ]; then
    [ "$status" -eq 124 ] && echo "flat_timing: FAIL cannot run: $log ran past $time_limit s"
    result=2
  elif [ "$status" -eq 1 ] && [ "$result" -eq 0 ]; then
    result=1
  fi
  figure="$(sed -n -E 's/^flat_timing: figure func SS launch_to_pin: ([0-9.]+) ps$/\1/p' "$log")"
  [ -n "$figure" ] && launch_to_pin="$figure"
done

# start latency at the pins, the bench's worst figure from its lclk edge plus the way from lclk to the pins
if [[ " $sessions " == *" func:SS "* ]] && [ -z "$case_file" ]; then
  report="$SIGNOFF_TOP/report.json"
  bench="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["bench_max_start_latency_ns"])' "$report" 2>/dev/null)"
  if [ -z "$bench" ] || [ -z "$launch_to_pin" ]; then
    echo "flat_timing: FAIL cannot run: no bench_max_start_latency_ns in $report, or no launch to pin figure"
    result=2
  else
    limit=$(python3 -c 'print(round((14 + 4) * 0.9412, 4))')
    latency=$(python3 -c "print(round($bench + $launch_to_pin / 1000, 4))")
    if python3 -c "import sys; sys.exit(0 if $latency <= $limit else 1)"; then
      echo "flat_timing: PASS func SS latency: $latency ns at the pins (at most $limit), bench $bench ns plus $launch_to_pin ps"
    else
      echo "flat_timing: FAIL func SS latency: $latency ns at the pins (at most $limit), bench $bench ns plus $launch_to_pin ps"
      [ "$result" -eq 0 ] && result=1
    fi
  fi
fi

case $result in
  0) echo "flat_timing: PASS" ;;
  1) echo "flat_timing: FAIL" ;;
  *) echo "flat_timing: FAIL cannot run" ;;
esac
exit $result
