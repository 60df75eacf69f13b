#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS="${THREADS:-8}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

mkdir -p build
passed=0
failed=0
step() {
  local name="$1"
  shift
  echo "signoff: $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "signoff: $name FAILED in $((SECONDS - started)) s"
  fi
}

# the verdict line of a full run; OPEN exits 0 but is not signed off
full_run() {
  local level="$1"
  signoff run "signoff/$level.toml" -j "$THREADS" --out "build/signoff/$level" > "build/signoff-$level.log" 2>&1
  local status=$?
  tail -n 1 "build/signoff-$level.log"
  [ "$status" -eq 0 ] && tail -n 1 "build/signoff-$level.log" | grep -q "^SIGNOFF PASS"
}

# the lane first, since the top is built on its routed views and its sign-off run
step "drv_lane to GDS and views" make flow-lane THREADS="$THREADS"
step "drv_lane sign-off" full_run drv_lane
step "drv_top to GDS" make flow-top THREADS="$THREADS"
step "drv_top sign-off" full_run drv_top
step "flat timing" make check-flat-timing
step "flat timing cases" make check-flat-timing-cases
step "level targets" make check-level-targets
step "level targets cases" make check-level-targets-cases
step "drv_lane scan shift" make check-scan-shift LEVEL=drv_lane SCAN_SHIFT_STAGE=final
step "drv_top scan shift" make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final
step "scan shift cases" make check-scan-shift-cases
step "four-state reset check" make check-reset-x-cases

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
