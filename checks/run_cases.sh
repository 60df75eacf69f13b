#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

check="${1:-}"
case "$check" in
  flat_timing) out_variable=FLAT_TIMING_OUT; export FLAT_TIMING_SESSIONS="${FLAT_TIMING_SESSIONS:-func:SS}" ;;
  level_targets) out_variable=LEVEL_TARGETS_OUT ;;
  *) echo "run_cases: FAIL cannot run: unknown check '$check'"; exit 2 ;;
esac
out_dir="build/checks/$check/cases"
mkdir -p "$out_dir"
cases=(tests/cases/${check}_*.tcl)
[ -f "${cases[0]}" ] || { echo "run_cases: FAIL cannot run: no cases for $check"; exit 2; }

# A flat timing case may name its own sessions in a line '# sessions: MODE:CORNER ...', so that it can
# judge an item at a corner where the design passes it; the check's own input then runs every session
# that the cases name.
case_sessions() {
  sed -n -E 's/^# sessions: (.*)$/\1/p' "$1" | head -n 1
}
own_sessions=""
if [ "$check" = flat_timing ]; then
  for file in "${cases[@]}"; do
    for session in $(case_sessions "$file") $FLAT_TIMING_SESSIONS; do
      case " $own_sessions " in
        *" $session "*) ;;
        *) own_sessions="${own_sessions:+$own_sessions }$session" ;;
      esac
    done
  done
fi

run() {
  local name="$1"
  shift
  local sessions="${FLAT_TIMING_SESSIONS:-}"
  if [ "$check" = flat_timing ]; then
    if [ "$name" = own ]; then
      sessions="$own_sessions"
    elif [ -n "$(case_sessions "$1")" ]; then
      sessions="$(case_sessions "$1")"
    fi
  fi
  rm -rf "${out_dir:?}/$name"
  mkdir -p "$out_dir/$name"
  env "$out_variable=$out_dir/$name" FLAT_TIMING_SESSIONS="$sessions" bash "checks/$check.sh" "$@" > "$out_dir/$name.log" 2>&1
}

# the check's own input and each bad input, two at a time
run own &
for file in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run "$(basename "$file" .tcl)" "$file" &
done
wait

if grep -q "^$check: FAIL cannot run" "$out_dir/own.log"; then
  grep "^$check: FAIL cannot run" "$out_dir/own.log"
  exit 2
fi

# each bad input must fail the item that it names, and that item must pass on the check's own input,
# or the case proves nothing
failed=0
for file in "${cases[@]}"; do
  name="$(basename "$file" .tcl)"
  log="$out_dir/$name.log"
  key="$(sed -n -E "s/^$check: case .* expects a miss in (.*)$/\1/p" "$log" | head -n 1)"
  if [ -z "$key" ]; then
    echo "$file: the check did not take the case (see $log)"
    failed=1
  elif ! grep -q -F "$check: FAIL $key:" "$log"; then
    echo "$file: no miss in $key (see $log)"
    failed=1
  elif ! grep -q -F "$check: PASS $key:" "$out_dir/own.log"; then
    echo "$file: $key fails on the check's own input too, so the case proves nothing (see $out_dir/own.log)"
    failed=1
  else
    echo "$file: failed as it must, $(grep -F "$check: FAIL $key:" "$log" | head -n 1)"
  fi
done
exit $failed
