#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

case_file="${1:-}"
regs_rtl="${REGS_RTL:-rtl/drv_lane_regs.sv}"
out_dir="${FIFO_SLOTS_OUT:-build/checks/fifo_slots}"
offsets="${FIFO_SLOTS_OFFSETS:-10 20 30 50 70 90 110 130 150 300 470 650 900}"
delay="${FIFO_SLOTS_DELAY:-100}"
time_limit="${FIFO_SLOTS_TIMEOUT:-60}"
windows_per_run=8

# a miss exits with 1, a check that cannot run with 2
cannot_run() {
  echo "fifo_slots: FAIL cannot run: $*"
  exit 2
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
sources=(checks/fifo_slots.sv "$regs_rtl" rtl/drv_out_fifo.sv rtl/drv_sync.sv rtl/drv_reset_sync.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || cannot_run "missing source $file"
done
[ "$regs_rtl" = rtl/drv_lane_regs.sv ] || echo "fifo_slots: register from $regs_rtl"

# a bad input is a module fifo_slots_case, elaborated beside the testbench, that reaches into it
roots=(-s fifo_slots)
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || cannot_run "missing case $case_file"
  grep -q '^module fifo_slots_case;' "$case_file" || cannot_run "$case_file holds no module fifo_slots_case"
  sources+=("$case_file")
  roots+=(-s fifo_slots_case)
  echo "fifo_slots: case $case_file expects a miss"
fi

mkdir -p "$out_dir"
rm -f "$out_dir"/fifo_slots.vvp "$out_dir"/*.log "$out_dir/count.tmp"

# compile; the testbench and the RTL must compile without a message
iverilog -g2012 "${roots[@]}" -o "$out_dir/fifo_slots.vvp" "${sources[@]}" > "$out_dir/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ -s "$out_dir/compile.log" ]; then
  head -n 20 "$out_dir/compile.log"
  cannot_run "iverilog exited with $status (see $out_dir/compile.log)"
fi

# one simulation per lclk offset
start=$SECONDS
trouble=0
misses=0
stops=0
windows=0
for offset in $offsets; do
  log="$out_dir/offset_$offset.log"
  timeout "$time_limit" vvp -n "$out_dir/fifo_slots.vvp" "+offset_ps=$offset" "+delay_ps=$delay" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "fifo_slots: FAIL cannot run: offset $offset ps ran past $time_limit s"
    trouble=1
    continue
  elif [ "$status" -ne 0 ]; then
    tail -n 10 "$log"
    echo "fifo_slots: FAIL cannot run: vvp exited with $status at offset $offset ps"
    trouble=1
    continue
  fi

  rm -f "$out_dir/count.tmp"

  # every line is a window line, the harness's own fail line, the end line or the finish line
  awk -v offset="$offset" -v delay="$delay" -v expected="$windows_per_run" -v log_name="$log" -v count_file="$out_dir/count.tmp" '
    function trouble(text) { print "fifo_slots: FAIL cannot run: " text; bad = 1 }
    $0 ~ "^fifo_slots: offset " offset " ps, .*: PASS " { print; windows++; next }
    $0 ~ "^fifo_slots: offset " offset " ps, .*: FAIL " { print; windows++; missed++; next }
    $0 ~ "^fifo_slots: offset " offset " ps, FAIL " { print; stopped++; next }
    $0 == "fifo_slots: offset " offset " ps, pointer delay " delay " ps, finished" { finished = 1; next }
    /^[^:]+:[0-9]+: \$finish called at [0-9]+ \(100fs\)$/ { next }
    { trouble("unparsed line in " log_name ": " $0) }
    END {
      if (!stopped && (!finished || windows != expected))
        trouble("offset " offset " ps ended after " windows + 0 " of " expected " windows (see " log_name ")")
      printf "%d %d %d\n", windows, missed, stopped > count_file
      if (bad) exit 2
      exit missed || stopped ? 1 : 0
    }
  ' "$log"
  status=$?
  if [ "$status" -gt 2 ] || ! read -r counted missed_here stopped_here < "$out_dir/count.tmp"; then
    echo "fifo_slots: FAIL cannot run: awk exited with $status on $log"
    trouble=1
    continue
  fi
  windows=$((windows + counted))
  misses=$((misses + missed_here))
  stops=$((stops + stopped_here))
  [ "$status" -eq 2 ] && trouble=1
done
rm -f "$out_dir/count.tmp"
seconds=$((SECONDS - start))

echo "fifo_slots: $windows windows at offsets $offsets ps, pointer delay $delay ps, in $seconds s"
if [ "$trouble" -ne 0 ] || [ "$((windows + stops))" -eq 0 ]; then
  echo "fifo_slots: FAIL cannot run"
  exit 2
elif [ "$misses" -ne 0 ] || [ "$stops" -ne 0 ]; then
  echo "fifo_slots: FAIL $misses of $windows windows missed, $stops runs stopped early"
  exit 1
fi
echo "fifo_slots: PASS"
exit 0
