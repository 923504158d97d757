#!/usr/bin/env bash
# AES scheduler unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/sched}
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

# Hold lane 2's input clock gate open in copies of the lane and the
# scheduler, then expect the gating check, and only it, to fail
mutant_gate() {
  local mutant=$out/mutant_gate
  local status=0
  mkdir -p "$mutant"
  sed -e 's/^module aes_lane (/module aes_lane #(\n  parameter bit INPUT_STUCK = 1'"'"'b0\n) (/' \
      -e 's/\.enable  (active | rst),/.enable  ((INPUT_STUCK ? 1'"'"'b1 : active) | rst),/' \
      "$root/rtl/aes_lane.sv" > "$mutant/aes_lane.sv"
  sed -e 's/^    aes_lane u_lane (/    aes_lane #(.INPUT_STUCK (i == 2)) u_lane (/' \
      "$root/rtl/aes_sched.sv" > "$mutant/aes_sched.sv"
  if ! grep -q 'INPUT_STUCK ? ' "$mutant/aes_lane.sv" \
     || ! grep -q 'INPUT_STUCK (i == 2)' "$mutant/aes_sched.sv"; then
    echo "mutant-gate: FAIL, the edit did not apply to the RTL copies"
    return 1
  fi
  sed -e "s|^$root/rtl/aes_lane.sv\$|$mutant/aes_lane.sv|" \
      -e "s|^$root/rtl/aes_sched.sv\$|$mutant/aes_sched.sv|" "$out/files.f" > "$mutant/files.f"

  echo "building the testbench on the mutant in Verilator"
  if ! verilator --binary --timing -j 4 --top-module sched_tb -Wno-fatal \
       -Mdir "$mutant/verilator" -f "$mutant/files.f" > "$mutant/verilator_build.log" 2>&1; then
    echo "mutant-gate: FAIL, build failed, see $mutant/verilator_build.log"
    return 1
  fi
  echo "running Verilator on the mutant"
  "$mutant/verilator/Vsched_tb" +verilator+seed+1 > "$mutant/verilator.log" 2>&1
  judge_mutant "verilator" "$mutant/verilator.log" $? || status=1

  if [ ! -x "$sim_hook" ]; then
    echo "mutant-gate: FAIL, no simulator hook at $sim_hook"
    return 1
  fi
  echo "running the simulator on the mutant"
  SIM_SEED=1 "$sim_hook" sched_tb "$mutant/files.f" > "$mutant/sim.log" 2>&1
  judge_mutant "simulator" "$mutant/sim.log" $? || status=1
  return $status
}

# pass when the run failed and every error names lane 2's input clock
judge_mutant() {
  local label=$1 log=$2 code=$3
  local errors lane2
  errors=$(grep -c 'ERROR' "$log")
  lane2=$(grep -cE 'ERROR .*lane 2 (input clock|had [0-9]+ input)' "$log")
  if [ "$code" -ne 0 ] && ! grep -q '^sched_tb PASSED' "$log" \
     && [ "$lane2" -gt 0 ] && [ "$lane2" -eq "$errors" ]; then
    echo "mutant-gate $label: PASS, the check failed on the mutant ($lane2 errors, all on lane 2's input clock)"
    grep -m 2 'ERROR' "$log" | sed 's/^/  /'
    return 0
  fi
  echo "mutant-gate $label: FAIL, exit $code, $errors errors of which $lane2 on lane 2's input clock, see $log"
  grep -m 5 -E 'ERROR|PASSED' "$log" | sed 's/^/  /'
  return 1
}

# pass only on a zero exit, the closing PASSED line and no failed assertion
check_run() {
  local label=$1 log=$2 code=$3
  if [ "$code" -eq 0 ] && grep -q '^sched_tb PASSED' "$log" && ! grep -qi 'assertion failed' "$log"; then
    echo "$label: pass"
    grep -E 'latency|cycles per group|install|clock edges' "$log" | sed 's/^/  /'
  else
    echo "$label: FAIL (exit $code), see $log"
    grep -iE 'ERROR|Fatal|assertion failed' "$log" | head -n 5 | sed 's/^/  /'
    status=1
  fi
}

if [ "${1:-}" = --mutant-gate ]; then
  mutant_gate
  exit $?
fi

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
