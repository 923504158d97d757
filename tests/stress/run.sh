#!/usr/bin/env bash
# Counter stress run

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/stress}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
status=0

mkdir -p "$out"
cd "$root"
{
  ls tb/models/*.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo tb/ide_ref_pkg.sv
  echo tests/stress/stress_tb.sv
} > "$out/files.f"

# pass only on BENCH PASS as the last line, with no failed assertion
check_log() {
  local label=$1 log=$2 code=$3 seconds=$4
  if [ "$code" -eq 0 ] && [ "$(grep -E '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qi 'assertion failed' "$log"; then
    echo "$label: pass in $seconds s"
  else
    echo "$label: FAIL (exit $code) in $seconds s, see $log"
    grep -iE '^ERROR|assertion failed|^BENCH' "$log" | head -n 5 | sed 's/^/  /'
    status=1
  fi
  grep -E 'peak' "$log" | sed 's/^/  /'
}

# build and run in Verilator
echo "building the stress bench in Verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
     -Wno-fatal -Wno-lint -Wno-style --top-module stress_tb -f "$out/files.f" \
     -Mdir "$out/verilator" > "$out/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL, see $out/verilator_build.log"
  exit 1
fi
echo "running Verilator"
start=$(date +%s)
"$out/verilator/Vstress_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/verilator.log" 2>&1
code=$?
check_log verilator "$out/verilator.log" $code $(( $(date +%s) - start ))

# run in the four-state simulator through its hook
if [ ! -x "$sim_hook" ]; then
  echo "simulator: FAIL, no hook at $sim_hook"
  exit 1
fi
echo "running the simulator"
start=$(date +%s)
SIM_SEED=1 "$sim_hook" stress_tb "$out/files.f" --timescale 1ns/1ps > "$out/sim.log" 2>&1
code=$?
check_log simulator "$out/sim.log" $code $(( $(date +%s) - start ))

exit $status
