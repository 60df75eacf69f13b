#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level="${1:-}"
edit="${2:-}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
out_dir="${SCAN_SHIFT_OUT:-build/checks/scan_shift/$level}"
stage="${SCAN_SHIFT_STAGE:-5_gpl}"

# a chain that misses exits with 1, a check that cannot run with 2
cannot_run() {
  echo "scan_shift: FAIL cannot run: $*"
  exit 2
}

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done

# the top simulates its four lanes too, so it gets a longer limit: its routed netlist took 3,696 and 3,923 s
# of simulation on the first build machine, and ran past 7,200 s on the present one, whose lane runs take
# 276 to 467 s against 152 to 178 s there (runs/top_estimates.rst)
case "$level" in
  drv_lane) levels=(drv_lane); time_limit="${SCAN_SHIFT_TIMEOUT:-1800}" ;;
  drv_top) levels=(drv_top drv_lane); time_limit="${SCAN_SHIFT_TIMEOUT:-14400}" ;;
  *) cannot_run "unknown level '$level'" ;;
esac
[ -z "$edit" ] || [ -f "$edit" ] || cannot_run "missing edit $edit"

# chains as the reports state them: bit, flops, and the output polarity, since every SDFH passes QN on
declare -A length
declare -A report_flops
for name in "${levels[@]}"; do
  report="build/$name/reports/scan_chains.txt"
  [ -f "$report" ] || cannot_run "missing chain report $report"
  report_flops[$name]=0
  while IFS= read -r line; do
    if [[ "$line" =~ ^chain\ ([0-9]+)\ scan_in\[([0-9]+)\]\ scan_out\[([0-9]+)\]\ flops\ ([0-9]+)$ ]]; then
      bit="${BASH_REMATCH[2]}"
      [ "$bit" = "${BASH_REMATCH[3]}" ] || cannot_run "$report pairs scan_in[$bit] with scan_out[${BASH_REMATCH[3]}]"
      [ -z "${length[$name.$bit]:-}" ] || cannot_run "$report lists scan_in[$bit] twice"
      length[$name.$bit]="${BASH_REMATCH[4]}"
      report_flops[$name]=$((report_flops[$name] + BASH_REMATCH[4]))
    else
      cannot_run "unparsed line in $report: $line"
    fi
  done < "$report"
done

# top chains 0 to 2 are its own, 3 to 14 pass through lane l on its bits 3l+3 to 3l+5
arguments=()
if [ "$level" = drv_lane ]; then
  chains=3
  for bit in 0 1 2; do
    [ -n "${length[drv_lane.$bit]:-}" ] || cannot_run "no chain on scan_in[$bit] in the drv_lane report"
    arguments+=("+length$bit=${length[drv_lane.$bit]}" "+invert$bit=$((length[drv_lane.$bit] % 2))")
  done
else
  chains=15
  for bit in 0 1 2; do
    [ -n "${length[drv_top.$bit]:-}" ] || cannot_run "no chain on scan_in[$bit] in the drv_top report"
    arguments+=("+length$bit=${length[drv_top.$bit]}" "+invert$bit=$((length[drv_top.$bit] % 2))")
  done
  for bit in $(seq 3 14); do
    lane_bit=$(((bit - 3) % 3))
    [ -n "${length[drv_lane.$lane_bit]:-}" ] || cannot_run "no chain on scan_in[$lane_bit] in the drv_lane report"
    arguments+=("+length$bit=${length[drv_lane.$lane_bit]}" "+invert$bit=$((length[drv_lane.$lane_bit] % 2))")
  done
fi

mkdir -p "$out_dir"
rm -f "$out_dir"/*.v "$out_dir"/*.log "$out_dir/scan_shift.vvp"

# netlists from the databases, each checked against its report's flop count
netlists=()
for name in "${levels[@]}"; do
  if [ "$name" = "$level" ]; then
    database="${SCAN_SHIFT_DB:-build/$name/$stage.odb}"
    level_edit="$edit"
  else
    database="build/$name/$stage.odb"
    level_edit=""
  fi
  [ -f "$database" ] || cannot_run "missing database $database"
  log="$out_dir/write_$name.log"
  SCAN_SHIFT_DB="$database" SCAN_SHIFT_NETLIST="$out_dir/$name.v" SCAN_SHIFT_EDIT="$level_edit" \
    timeout 600 openroad -no_init -exit -threads 1 checks/scan_shift.tcl > "$log" 2>&1
  status=$?
  summary="$(grep -E '^scan_shift: netlist of ' "$log")"
  [ "$status" -eq 0 ] && [ -n "$summary" ] && [ -f "$out_dir/$name.v" ] || { tail -n 20 "$log"; cannot_run "no netlist from $database"; }
  grep -E '^\[(ERROR|WARNING) ' "$log" && cannot_run "openroad reported a problem in $log"
  flops="$(echo "$summary" | sed -E 's/.* with ([0-9]+) scan flops .*/\1/')"
  echo "$summary ($database)"
  [ "$flops" = "${report_flops[$name]}" ] \
    || { echo "scan_shift: $name holds $flops scan flops, its chains ${report_flops[$name]}"; exit 1; }
  netlists+=("$out_dir/$name.v")
done

# the kit's cell models, renamed for each flavour. Every flop and latch output gets 50 ps, because the
# clock network has zero delay and a flop behind more of its gates would otherwise take its neighbour's new value.
models="$flow_home/platforms/asap7/verilog/stdcell"
mapfile -t kit_files < <(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ "${#kit_files[@]}" -eq 5 ] || cannot_run "expected five cell model files in $models, found ${#kit_files[@]}"
for flavour in R L SL; do
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "${kit_files[@]}"
done > "$out_dir/cells.v"
delayed="$(grep -c 'buf #0.05' "$out_dir/cells.v")"
[ "$delayed" -eq 69 ] || cannot_run "expected 23 storage outputs in each flavour of the cell models, found $delayed in all"
for flavour in R L SL; do
  for master in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$master" "$flavour"
  done
done > "$out_dir/physical.v"

# compile; the only message let through is the kit models' unsupported timing path
defines=()
[ "$level" = drv_top ] && defines+=(-DSCAN_TOP)
compile_log="$out_dir/compile.log"
iverilog -g2012 "${defines[@]}" -s scan_shift -o "$out_dir/scan_shift.vvp" checks/scan_shift.sv "${netlists[@]}" \
  "$out_dir/cells.v" "$out_dir/physical.v" model/fakeram7_256x32.sv model/fakeregfile_64x64.sv > "$compile_log" 2>&1
status=$?
unexpected="$(grep -v -E '^[^:]+:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$' "$compile_log")"
if [ "$status" -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | awk '!seen[$0]++' | head -n 40
  cannot_run "iverilog exited with $status and $(echo "$unexpected" | grep -c .) unexpected lines (see $compile_log)"
fi

# shift
run_log="$out_dir/run.log"
start=$SECONDS
timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" "${arguments[@]}" > "$run_log" 2>&1
status=$?
seconds=$((SECONDS - start))
[ "$status" -eq 124 ] && cannot_run "simulation ran past $time_limit s"
[ "$status" -eq 0 ] || { tail -n 20 "$run_log"; cannot_run "vvp exited with $status"; }

awk -v log_name="$run_log" -v chains="$chains" '
  function trouble(text) { print "scan_shift: FAIL cannot run: " text; bad = 1 }
  /^scan_shift: chain [0-9]+ length [0-9]+ inverted [01]: [0-9]+ bits out as shifted in$/ { print; passed++; next }
  /^scan_shift: chain [0-9]+ length [0-9]+ inverted [01]: [0-9]+ of [0-9]+ bits wrong, / { print; failed++; next }
  /^scan_shift: chain [0-9]+ repeats / { print; next }
  /^scan_shift: scan_out [01xz]+ with scan_en low / { print; next }
  /^scan_shift: no length / { print; next }
  /^scan_shift: [0-9]+ chains, / { print; summary = 1; next }
  /^scan_shift: PASS$/ { verdict = "pass"; next }
  /^scan_shift: FAIL cannot run$/ { trouble("the harness had no chain list"); next }
  /^scan_shift: FAIL$/ { verdict = "fail"; next }
  /^[^:]+:[0-9]+: \$finish called at [0-9]+ \(1ps\)$/ { finished = 1; next }
  { trouble("unparsed line in " log_name ": " $0) }
  END {
    if (!summary || !finished || verdict == "") trouble("the harness did not finish")
    else if (passed + failed != chains) trouble("results for " passed + failed " of " chains " chains")
    if (bad) exit 2
    if (verdict == "fail") exit 1
    exit 0
  }
' "$run_log"
status=$?
echo "scan_shift: simulation took $seconds s"
case $status in
  0) echo "scan_shift: PASS" ;;
  1) echo "scan_shift: FAIL" ;;
  *) echo "scan_shift: FAIL cannot run"; status=2 ;;
esac
exit $status
