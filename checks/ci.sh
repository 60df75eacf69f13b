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
  echo "ci: $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - started)) s"
  fi
}

function_checks() {
  local level="$1"
  signoff run "signoff/$level.toml" -j "$THREADS" --only "$CHECKS" --out "build/ci/$level.function"
}

CHECKS="${CHECKS:-lock,design,bench,coverage,mutants}"
step "forwarded clock arcs cases" bash checks/forwarded_arcs_cases.sh
step "drv_lane function" function_checks drv_lane
step "drv_top function" function_checks drv_top
step "drv_lane flow to global placement and floorplan targets" make ci-lane-gpl THREADS="$THREADS"
step "drv_lane early sign-off" signoff run signoff/drv_lane.toml -j "$THREADS" --early build/drv_lane/5_gpl.odb --out build/ci/drv_lane.early
step "drv_top flow to global placement on the placed lane's views" make build/drv_top/5_gpl.odb THREADS="$THREADS" LANE_VIEWS_FROM=placed
step "drv_top floorplan targets and their bad inputs" make check-floorplan-top-cases THREADS="$THREADS" LANE_VIEWS_FROM=placed
step "drv_top early sign-off" signoff run signoff/drv_top.toml -j "$THREADS" --early build/drv_top/5_gpl.odb --out build/ci/drv_top.early
step "level targets cases on the placed levels" env SIGNOFF_LANE=build/ci/drv_lane.early SIGNOFF_TOP=build/ci/drv_top.early \
  make check-level-targets-cases
step "four-state reset check" make check-reset-x-cases
step "table address proof and its bad input" make check-table-address-cases
step "output fifo slots and their bad input" make check-fifo-slots-cases

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
