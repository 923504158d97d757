#!/usr/bin/env bash
# GHASH unit test

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ghash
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

# Pass only when the log ends in BENCH PASS
check_log() {
  local label=$1 log=$2
  if [ "$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)" = "BENCH PASS" ]; then
    echo "$label: pass, $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "$label: FAIL, see $log"
    status=1
  fi
}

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
