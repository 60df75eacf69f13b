#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

case_file="${1:-}"
lane_run="${SIGNOFF_LANE:-build/signoff/drv_lane}"
top_run="${SIGNOFF_TOP:-build/signoff/drv_top}"
export LEVEL_TARGETS_OUT="${LEVEL_TARGETS_OUT:-build/checks/level_targets}"
out_dir="$LEVEL_TARGETS_OUT"

# a miss exits with 1, a check that cannot run with 2
cannot_run() {
  echo "level_targets: FAIL cannot run: $*"
  exit 2
}

for tool in openroad timeout; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "missing case $case_file"
mkdir -p "$out_dir"

# each level in its own session, whose log holds only its own lines, the tool's banner and notes
result=0
declare -A cells
declare -A slvt
for level in drv_lane drv_top; do
  run="$lane_run"
  [ "$level" = drv_top ] && run="$top_run"
  log="$out_dir/$level.log"
  LEVEL="$level" SIGNOFF_RUN="$run" SYNTH_STAT="${SYNTH_STAT_DIR:-build}/$level/reports/synth_stat.txt" \
    LEVEL_TARGETS_CASE="$case_file" timeout 600 openroad -no_init -exit -threads 1 checks/level_targets.tcl > "$log" 2>&1
  status=$?
  awk -v log_name="$log" '
    function trouble(text) { print "level_targets: FAIL cannot run: " text; bad = 1 }
    /^level_targets: done / { done = 1; next }
    /^level_targets: cells / { next }
    /^level_targets: / { print; next }
    /^OpenROAD [0-9A-Za-z.]+ *$/ || /^Features included / || /^This program is licensed / || /^Components of this program / { next }
    /^\[INFO [A-Z]+-[0-9]+\] / { next }
    { trouble("unparsed line in " log_name ": " $0) }
    END { if (!done) trouble("the session in " log_name " did not finish"); exit bad ? 2 : 0 }
  ' "$log"
  parsed=$?
  if [ "$parsed" -ne 0 ] || [ "$status" -ge 2 ]; then
    result=2
    continue
  fi
  [ "$status" -eq 1 ] && [ "$result" -eq 0 ] && result=1
  read -r cells[$level] slvt[$level] < <(sed -n -E "s/^level_targets: cells $level ([0-9]+) ([0-9]+)$/\1 \2/p" "$log")
done

# the block of four lanes and the top
if [ "$result" -ne 2 ]; then
  block_cells=$((4 * cells[drv_lane] + cells[drv_top]))
  block_slvt=$((4 * slvt[drv_lane] + slvt[drv_top]))
  percent=$(awk -v slvt="$block_slvt" -v cells="$block_cells" 'BEGIN { printf "%.1f", 100 * slvt / cells }')
  text="$block_slvt of $block_cells cells SLVT, $percent% (at most 28%)"
  if awk -v slvt="$block_slvt" -v cells="$block_cells" 'BEGIN { exit !(100 * slvt <= 28 * cells) }'; then
    echo "level_targets: PASS block slvt: $text"
  else
    echo "level_targets: FAIL block slvt: $text"
    result=1
  fi
fi

case $result in
  0) echo "level_targets: PASS" ;;
  1) echo "level_targets: FAIL" ;;
  *) echo "level_targets: FAIL cannot run" ;;
esac
exit $result
