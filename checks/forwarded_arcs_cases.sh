#!/usr/bin/env bash
# flow/forwarded_arcs.py on its own input, which it must rewrite into one inverting arc, and on a view
# with one edge arc only, where it must stop
set -u
cd "$(dirname "$0")/.."
out=build/checks/forwarded_arcs
rm -rf "$out"
mkdir -p "$out"
cp tests/cases/forwarded_arcs_good.lib tests/cases/forwarded_arcs_one_edge.lib "$out/"
status=0
if ! python3 flow/forwarded_arcs.py "$out/forwarded_arcs_good.lib" fclk lclk > "$out/good.log" 2>&1; then
  echo "forwarded_arcs: FAIL on its own input (see $out/good.log)"
  status=1
elif [ "$(grep -c 'timing_sense : negative_unate' "$out/forwarded_arcs_good.lib")" -ne 1 ] \
  || grep -q -E 'rising_edge|falling_edge|-94.6|"4.6"' "$out/forwarded_arcs_good.lib"; then
  echo "forwarded_arcs: FAIL its own input was not rewritten into one inverting arc ($out/forwarded_arcs_good.lib)"
  status=1
else
  echo "forwarded_arcs: PASS own input rewritten: $(head -n 1 "$out/good.log")"
fi
if python3 flow/forwarded_arcs.py "$out/forwarded_arcs_one_edge.lib" fclk lclk > "$out/one_edge.log" 2>&1; then
  echo "forwarded_arcs: FAIL the one-edge case was rewritten where it must stop ($out/one_edge.log)"
  status=1
else
  echo "forwarded_arcs: PASS the one-edge case stopped: $(tail -n 1 "$out/one_edge.log")"
fi
exit $status
