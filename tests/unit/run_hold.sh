#!/usr/bin/env bash
# Holding buffer and gate-and-report unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/hold
seeds=${SEEDS:-"1 2 3"}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
passed=0
failed=0

mkdir -p "$out"

# Write the file list of each bench
cat > "$out/hold_files.f" <<EOF
$root/tb/models/fakeram_256x128.sv
$root/rtl/sram_256x128.sv
$root/rtl/hold_buffer.sv
$root/tests/unit/hold_tb.sv
EOF

cat > "$out/gate_files.f" <<EOF
$root/tb/models/fakeram7_128x64.sv
$root/rtl/sram_128x64.sv
$root/rtl/gate_status.sv
$root/rtl/gate_report.sv
$root/tests/unit/gate_tb.sv
EOF

# Pass only when the run exits 0 and its log ends in BENCH PASS
check_log() {
  local label=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && [ "$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)" = "BENCH PASS" ]; then
    echo "$label: pass, $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "$label: FAIL, see $log"
    grep -m 5 -E '^ERROR|Error|error' "$log"
    failed=$((failed + 1))
  fi
}

for bench in hold gate; do
  top=${bench}_tb

  # Build and run in Verilator
  echo "$bench: building in Verilator"
  if ! verilator --binary --timing -j 4 --top-module "$top" -Wno-fatal \
       -Mdir "$out/verilator_$bench" -f "$out/${bench}_files.f" > "$out/${bench}_verilator_build.log" 2>&1; then
    echo "$bench verilator build: FAIL, see $out/${bench}_verilator_build.log"
    failed=$((failed + 1))
  else
    for seed in $seeds; do
      log=$out/${bench}_verilator_seed$seed.log
      "$out/verilator_$bench/V$top" +seed="$seed" > "$log" 2>&1
      check_log "$bench verilator seed $seed" "$log" $?
    done
  fi

  # Run in the four-state simulator through its hook
  if [ ! -x "$sim_hook" ]; then
    echo "$bench simulator: FAIL, no hook at $sim_hook"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log=$out/${bench}_sim_seed$seed.log
    SIM_SEED=$seed "$sim_hook" "$top" "$out/${bench}_files.f" +seed="$seed" > "$log" 2>&1
    check_log "$bench simulator seed $seed" "$log" $?
  done
done

echo "hold: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
