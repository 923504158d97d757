#!/usr/bin/env bash
# AES scheduler unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/sched
seeds=${SEEDS:-"1 2 3"}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
status=0

mkdir -p "$out"
files=(
  "$root/tb/models/icg_cell.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/aes_sbox.sv"
  "$root/rtl/aes_lane.sv"
  "$root/rtl/aes_fifo.sv"
  "$root/rtl/key_expand.sv"
  "$root/rtl/aes_sched.sv"
  "$root/tests/unit/sched_tb.sv"
)
printf '%s\n' "${files[@]}" > "$out/files.f"

# pass only on a zero exit and the closing PASSED line
check_run() {
  local label=$1 log=$2 code=$3
  if [ "$code" -eq 0 ] && grep -q '^sched_tb PASSED' "$log"; then
    echo "$label: pass"
    grep -E 'latency|cycles per group|install' "$log" | sed 's/^/  /'
  else
    echo "$label: FAIL (exit $code), see $log"
    grep -E 'ERROR|Fatal' "$log" | head -n 5 | sed 's/^/  /'
    status=1
  fi
}

# build and run in Verilator
echo "building the testbench in Verilator"
if ! verilator --binary --timing -j 4 --top-module sched_tb -Wno-fatal \
     -Mdir "$out/verilator" -f "$out/files.f" > "$out/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL, see $out/verilator_build.log"
  exit 1
fi
for seed in $seeds; do
  log=$out/verilator_seed$seed.log
  echo "running Verilator, seed $seed"
  "$out/verilator/Vsched_tb" +verilator+seed+"$seed" > "$log" 2>&1
  check_run "verilator seed $seed" "$log" $?
done

# run in the four-state simulator through its hook
if [ ! -x "$sim_hook" ]; then
  echo "simulator: FAIL, no hook at $sim_hook"
  status=1
else
  for seed in $seeds; do
    log=$out/sim_seed$seed.log
    echo "running the simulator, seed $seed"
    SIM_SEED=$seed "$sim_hook" sched_tb "$out/files.f" > "$log" 2>&1
    check_run "simulator seed $seed" "$log" $?
  done
fi

exit $status
