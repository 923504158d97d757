#!/usr/bin/env bash
# GHASH unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/ghash}
seeds=${SEEDS:-"1 2 3"}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
status=0

mkdir -p "$out"
files=(
  "$root/rtl/clock_gate.sv"
  "$root/tb/models/icg_cell.sv"
  "$root/rtl/ghash_digit_step.sv"
  "$root/rtl/ghash_unit.sv"
  "$root/tests/unit/ghash_tb.sv"
)
printf '%s\n' "${files[@]}" > "$out/files.f"

# Hold the datapath clock gate open in a copy of the unit and expect the
# gating check to fail. The gate also holds the accumulator between
# blocks, so verdicts may fail as well.
mutant_gate() {
  local mutant=$out/mutant_gate
  local status=0
  mkdir -p "$mutant"
  sed -e 's/\.enable  (step || pop_block || rst),/.enable  (1'"'"'b1 || rst),/' \
      "$root/rtl/ghash_unit.sv" > "$mutant/ghash_unit.sv"
  if ! grep -q "enable  (1'b1 || rst)" "$mutant/ghash_unit.sv"; then
    echo "mutant-gate: FAIL, the edit did not apply to the RTL copy"
    return 1
  fi
  sed -e "s|^$root/rtl/ghash_unit.sv\$|$mutant/ghash_unit.sv|" "$out/files.f" > "$mutant/files.f"

  echo "building the testbench on the mutant in Verilator"
  if ! verilator --binary --timing -j 4 --top-module ghash_tb -Wno-fatal \
       -Mdir "$mutant/verilator" -f "$mutant/files.f" > "$mutant/verilator_build.log" 2>&1; then
    echo "mutant-gate: FAIL, build failed, see $mutant/verilator_build.log"
    return 1
  fi
  echo "running Verilator on the mutant"
  "$mutant/verilator/Vghash_tb" +seed=1 > "$mutant/verilator.log" 2>&1
  judge_mutant verilator "$mutant/verilator.log" || status=1

  if [ ! -x "$sim_hook" ]; then
    echo "mutant-gate: FAIL, no simulator hook at $sim_hook"
    return 1
  fi
  echo "running the simulator on the mutant"
  "$sim_hook" ghash_tb "$mutant/files.f" +seed=1 > "$mutant/sim.log" 2>&1
  judge_mutant simulator "$mutant/sim.log" || status=1
  return $status
}

# Pass when the run failed and the gating check reported it
judge_mutant() {
  local label=$1 log=$2
  local extras
  extras=$(grep -c 'ERROR cycle [0-9]*: datapath clock ran without a block' "$log")
  if ! grep -q '^BENCH PASS' "$log" && [ "$extras" -gt 0 ] \
     && grep -q '^ERROR datapath clock: ' "$log"; then
    echo "mutant-gate $label: PASS, the check failed on the mutant"
    grep -E '^ERROR datapath clock|^BENCH' "$log" | sed 's/^/  /'
    return 0
  fi
  echo "mutant-gate $label: FAIL, the gating check did not fire, see $log"
  grep -E '^ERROR|^BENCH' "$log" | head -n 5 | sed 's/^/  /'
  return 1
}

# Pass only when the log ends in BENCH PASS and no assertion failed
check_log() {
  local label=$1 log=$2
  if [ "$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qi 'assertion failed' "$log"; then
    echo "$label: pass, $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    grep '^datapath clock' "$log" | sed 's/^/  /'
  else
    echo "$label: FAIL, see $log"
    grep -i -m 3 'assertion failed' "$log" | sed 's/^/  /'
    status=1
  fi
}

if [ "${1:-}" = --mutant-gate ]; then
  mutant_gate
  exit $?
fi

# Build and run in Verilator
echo "building the testbench in Verilator"
if ! verilator --binary --timing -j 4 --top-module ghash_tb -Wno-fatal \
     -Mdir "$out/verilator" -f "$out/files.f" > "$out/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL, see $out/verilator_build.log"
  exit 1
fi
for seed in $seeds; do
  log=$out/verilator_seed$seed.log
  "$out/verilator/Vghash_tb" +seed="$seed" > "$log" 2>&1
  check_log "verilator seed $seed" "$log"
done

# Run in the team simulator through its hook: TOP FILELIST PLUSARGS
if [ ! -x "$sim_hook" ]; then
  echo "simulator: FAIL, no hook at $sim_hook"
  status=1
else
  for seed in $seeds; do
    log=$out/sim_seed$seed.log
    "$sim_hook" ghash_tb "$out/files.f" +seed="$seed" > "$log" 2>&1 || true
    check_log "simulator seed $seed" "$log"
  done
fi

exit $status
