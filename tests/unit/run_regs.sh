#!/usr/bin/env bash
# Register block unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${REGS_BUILD:-$root/build/regs}
seeds=${SEEDS:-"1 2 3"}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
status=0

# core period, fab period and fab phase in ns
clocks=(
  "1.176 2.5 0.31"
  "2.3 1.1 0.17"
  "1.7 1.9 0.83"
  "0.9 7.3 2.9"
  "1.176 2.5 1.19"
)

mkdir -p "$out"
files=(
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/ahb_regs.sv"
  "$root/rtl/core_regs.sv"
  "$root/tests/unit/regs_tb.sv"
)
printf '%s\n' "${files[@]}" > "$out/files.f"

# Pass only on a zero exit and a log that ends in BENCH PASS
check_log() {
  local label=$1 log=$2 code=$3
  if [ "$code" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$label: pass"
  else
    echo "$label: FAIL (exit $code), see $log"
    grep -m 5 '^ERROR' "$log"
    status=1
  fi
}

# Lint the two halves
echo "linting the register block"
for top in ahb_regs core_regs; do
  if ! verilator --lint-only -Wall --top-module "$top" "$root/rtl/sync_2ff.sv" "$root/rtl/$top.sv" \
       > "$out/lint_$top.log" 2>&1; then
    echo "lint $top: FAIL, see $out/lint_$top.log"
    status=1
  else
    echo "lint $top: clean"
  fi
done

# Build in Verilator, two-state, with random initial values
echo "building the testbench in Verilator"
if ! verilator --binary --timing -j 4 --top-module regs_tb --timescale 1ns/1ps -Wno-fatal \
     --x-initial unique --x-assign unique -Mdir "$out/verilator" -f "$out/files.f" \
     > "$out/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL, see $out/verilator_build.log"
  exit 1
fi

for clock in "${clocks[@]}"; do
  read -r core fab phase <<< "$clock"
  for seed in $seeds; do
    log=$out/verilator_${core}_${fab}_${phase}_seed$seed.log
    "$out/verilator/Vregs_tb" +seed="$seed" +core_period="$core" +fab_period="$fab" +fab_phase="$phase" \
      +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    check_log "verilator core $core ns, fab $fab ns, phase $phase ns, seed $seed" "$log" $?
  done
done

# Run in the four-state simulator through its hook: TOP FILELIST PLUSARGS
if [ ! -x "$sim_hook" ]; then
  echo "four-state simulator: FAIL, no hook at $sim_hook"
  status=1
else
  mkdir -p "$out/four_state"
  for clock in "${clocks[@]}"; do
    read -r core fab phase <<< "$clock"
    for seed in $seeds; do
      log=$out/four_state/${core}_${fab}_${phase}_seed$seed.log
      (cd "$out/four_state" && SIM_SEED=$seed "$sim_hook" regs_tb "$out/files.f" +seed="$seed" \
        +core_period="$core" +fab_period="$fab" +fab_phase="$phase") > "$log" 2>&1
      check_log "four-state core $core ns, fab $fab ns, phase $phase ns, seed $seed" "$log" $?
    done
  done
fi

# Report the figures of the nominal clocks
echo "figures at 1.176 ns and 2.5 ns, seed ${seeds%% *}:"
grep '^FIGURE' "$out/verilator_1.176_2.5_0.31_seed${seeds%% *}.log" 2>/dev/null | sed 's/^FIGURE /  /'

if [ $status -eq 0 ]; then
  echo "run_regs: PASS"
else
  echo "run_regs: FAIL"
fi
exit $status
