#!/usr/bin/env bash
# Proves by k-induction (sby, yices) that the register port's table index is stable in the cycle before every
# table read or write, the proof of the two-cycle path in sdc/drv_top.tcl. A bad input is a sed script applied to
# a copy of rtl/drv_reg_core.sv. PASS only on a proof; a failed assertion is a miss (exit 1); anything else, an
# unchanged bad input, a missing tool or an undecided proof, cannot run (exit 2).
set -u
cd "$(dirname "$0")/.."

case_file="${1:-}"
out="${TABLE_ADDRESS_OUT:-build/checks/table_address}"
cannot_run() {
  echo "table_address: FAIL cannot run: $*"
  exit 2
}
for tool in sby yosys yices-smt2 timeout; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "missing case $case_file"

rm -rf "${out:?}"
mkdir -p "$out"
cp rtl/drv_reg_core.sv rtl/drv_sync.sv checks/table_address_proof.sv "$out/"
if [ -n "$case_file" ]; then
  sed -f "$case_file" rtl/drv_reg_core.sv > "$out/drv_reg_core.sv"
  cmp -s rtl/drv_reg_core.sv "$out/drv_reg_core.sv" && cannot_run "$case_file changes nothing in rtl/drv_reg_core.sv"
  echo "table_address: case $case_file expects a miss in stable_index"
fi
cat > "$out/proof.sby" <<'SBY'
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang drv_reg_core.sv drv_sync.sv table_address_proof.sv --top drv_table_address_proof
prep -top drv_table_address_proof

[files]
drv_reg_core.sv
drv_sync.sv
table_address_proof.sv
SBY

(cd "$out" && timeout 600 sby -f proof.sby > sby.log 2>&1)
status=$?
# the proof must hold one assertion, or it proves nothing
asserts=$(grep -c 'parameter \\FLAVOR "assert"' "$out/proof/model/design.il" 2>/dev/null)
[ "${asserts:-0}" -eq 1 ] || cannot_run "the model holds ${asserts:-no} assertions, not 1 (see $out/sby.log)"
if [ "$status" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/sby.log"; then
  echo "table_address: PASS stable_index: the table index is stable in the cycle before every table read or write (k-induction, depth 4)"
  exit 0
elif grep -q "DONE (FAIL, rc=2)" "$out/sby.log"; then
  echo "table_address: FAIL stable_index: $(grep -m 1 'failed assertion' "$out/sby.log" | sed 's/.*summary: *//') (see $out/sby.log)"
  exit 1
fi
cannot_run "sby ended with status $status and no verdict (see $out/sby.log)"
