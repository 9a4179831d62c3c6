#!/bin/bash
# Scan-mode core reset check

check=scan-reset

# Print the verdict and stop.
fail() {
  echo "CHECK FAIL $check: $1"
  exit 1
}

# inputs
odb=${CHECK_ODB:-}
bank_odb=${CHECK_BANK_ODB:-}
work=${CHECK_WORK:-}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
script_dir=$(cd "$(dirname "$0")" && pwd)
bench=$(dirname "$script_dir")/tb/scan_reset/scan_reset_tb.v
[ -n "$work" ] || fail "CHECK_WORK names no scratch folder"
[ -f "$odb" ] || fail "no database '$odb'"
[ -z "$bank_odb" ] || [ -f "$bank_odb" ] || fail "no bank database '$bank_odb'"
[ -f "$bench" ] || fail "no bench $bench"
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls $models/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
  [ -n "$file" ] || fail "no kit model for the $group cells in $models"
  cell_models+=("$file")
done
[ -f $models/empty.v ] || fail "no kit model for the physical cells in $models"
rm -rf "$work"
mkdir -p "$work"

# write the netlists with the scan shift preparation, the sub-level first
# Its chain tracing takes about a minute and also stops on a broken chain.
export SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_IN_PIN=SI SCAN_OUT_PIN=QN
export SCAN_ENABLE_PORT=scan_en SCAN_MODE_PORT=scan_mode SCAN_PATTERN_BITS=256
sources=()
if [ -n "$bank_odb" ]; then
  mkdir -p "$work/bank"
  echo "writing the bank netlist from $bank_odb"
  SCAN_ODB=$bank_odb SCAN_WORK=$work/bank SCAN_SUB_CHAINS= \
    openroad -no_splash -exit -threads 4 "$script_dir/scan_shift_prepare.tcl" > "$work/bank/prepare.log" 2>&1
  status=$?
  grep -E "^(netlist|flip-flop)|Error" "$work/bank/prepare.log"
  [ $status -eq 0 ] && [ -f "$work/bank/chains.tcl" ] && [ -f "$work/bank/wcc_bank.v" ] ||
    fail "writing the bank netlist failed (see $work/bank/prepare.log)"
  sources+=("$work/bank/wcc_bank.v" "$work/bank/delayed_flops.v" "$work/bank/stubs.v")
fi
mkdir -p "$work/level"
echo "writing the netlist from $odb"
SCAN_ODB=$odb SCAN_WORK=$work/level SCAN_SUB_CHAINS=${bank_odb:+$work/bank/chains.tcl} \
  openroad -no_splash -exit -threads 4 "$script_dir/scan_shift_prepare.tcl" > "$work/level/prepare.log" 2>&1
status=$?
grep -E "^(netlist|flip-flop)|Error" "$work/level/prepare.log"
level=$(sed -n 's/^tracing the scan chains of \([a-z_]*\) .*/\1/p' "$work/level/prepare.log")
[ $status -eq 0 ] && [ -n "$level" ] && [ -f "$work/level/$level.v" ] ||
  fail "writing the netlist failed (see $work/level/prepare.log)"
[ "$level" = wcc_top ] || fail "the bench drives wcc_top, and $odb holds $level"

# compile
echo "compiling $level with the kit's cell models"
iverilog -g2012 -o "$work/reset.vvp" -s scan_reset_tb \
  "$bench" "$work/level/$level.v" "$work/level/delayed_flops.v" "$work/level/stubs.v" \
  "${sources[@]}" "${cell_models[@]}" "$models/empty.v" > "$work/compile.log" 2>&1
status=$?
grep -v -i "warning\|timescale" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed (see $work/compile.log)"

# simulate
echo "simulating"
timeout ${SCAN_RESET_TIMEOUT:-1200} vvp -n "$work/reset.vvp" | tee "$work/reset.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "the simulation timed out"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
if ! grep -q "^SCAN RESET PASSED" "$work/reset.log"; then
  grep -q "^SCAN RESET FAILED" "$work/reset.log" || fail "no verdict from the bench"
  fail "$(sed -n 's/^SCAN RESET FAILED: //p' "$work/reset.log" | head -1)"
fi
echo "CHECK PASS $check"
