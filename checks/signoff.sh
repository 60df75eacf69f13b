#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS="${THREADS:-8}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
# jobs of the lane's sign-off run, which goes beside the top's build
SIDE_JOBS="${SIDE_JOBS:-3}"

mkdir -p build
# each step appends its outcome here, so that steps in the background count too
results=build/signoff-steps.txt
: > "$results"
step() {
  local name="$1"
  shift
  echo "signoff: $name started at $(date +%T)"
  local started=$SECONDS
  if "$@"; then
    echo "passed $name" >> "$results"
    echo "signoff: $name passed in $((SECONDS - started)) s"
  else
    echo "FAILED $name" >> "$results"
    echo "signoff: $name FAILED in $((SECONDS - started)) s"
  fi
}

# the verdict line of a full run; OPEN exits 0 but is not signed off
full_run() {
  local level="$1"
  local jobs="$2"
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" > "build/signoff-$level.log" 2>&1
  local status=$?
  tail -n 1 "build/signoff-$level.log"
  [ "$status" -eq 0 ] && tail -n 1 "build/signoff-$level.log" | grep -q "^SIGNOFF PASS"
}

# the lane first, since the top is built on its routed views
step "drv_lane to GDS and views" make flow-lane THREADS="$THREADS"

# beside the top's build, which reads only the lane's views and GDS: the lane's sign-off run, which reads
# only the lane's build, and the checks that read the lane's netlists or the RTL
step "drv_lane sign-off" full_run drv_lane "$SIDE_JOBS" &
lane_run=$!
(
  step "drv_lane scan shift" make check-scan-shift LEVEL=drv_lane SCAN_SHIFT_STAGE=final
  step "scan shift cases" make check-scan-shift-cases
  step "four-state reset check" make check-reset-x-cases
) &
lane_checks=$!

step "drv_top to GDS" make flow-top THREADS="$THREADS"
wait "$lane_run"

# the top's scan shift (about two hours on one core) beside its sign-off run; flat timing and the level
# targets read both levels' sign-off runs
step "drv_top scan shift" make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final &
top_scan=$!
step "drv_top sign-off" full_run drv_top "$THREADS"
step "flat timing" make check-flat-timing
step "flat timing cases" make check-flat-timing-cases
step "level targets" make check-level-targets
step "level targets cases" make check-level-targets-cases
wait "$top_scan" "$lane_checks"

passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")
steps=$(wc -l < "$results")
if [ "$steps" -ne 12 ]; then
  echo "signoff: $steps steps recorded, where there are 12"
  failed=$((failed + 1))
fi
grep '^FAILED ' "$results"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
