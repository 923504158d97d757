#!/usr/bin/env bash
# Reset skew unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RESET_SKEW_RTL:-$root/rtl}
out=${RESET_SKEW_BUILD:-$root/build/reset_skew}
seeds=${SEEDS:-"1 2 3"}
benches=${RESET_SKEW_BENCHES:-"fab core"}
wdata=${RESET_SKEW_WDATA:-either}
sim_hook=${SIM_HOOK:-$root/tools/sim_unit.sh}
status=0

# core period, fab period and fab phase in ns
fab_clocks=(
  "1.176 2.5 0.31"
  "2.3 1.1 0.17"
  "1.7 1.9 0.83"
  "0.9 7.3 2.9"
)

# core period in ns
core_clocks=(1.176 2.3)

if [ ! -d "$rtl" ]; then
  echo "run_reset_skew: FAIL, no RTL folder at $rtl"
  exit 1
fi
echo "run_reset_skew: RTL from $rtl, build in $out"
echo "run_reset_skew: benches $benches, master write data at a fab reset: $wdata"
for bench in $benches; do
  case $bench in
    fab | core) ;;
    *) echo "run_reset_skew: FAIL, no bench named $bench"; exit 1 ;;
  esac
done

# Build the benches without the write notice where the RTL has none
defines=()
if ! grep -qw cnote "$rtl/ahb_regs.sv"; then
  echo "run_reset_skew: the RTL has no cnote, so the benches leave out cnote, fwx_pre, pend_wdata and Hold"
  defines=(+define+RESET_SKEW_WITHOUT_NOTICE)
fi

# List the sources of each bench
mkdir -p "$out"
printf '%s\n' \
  "${defines[@]}" \
  "$rtl/sync_2ff.sv" \
  "$rtl/reset_sync.sv" \
  "$rtl/ahb_regs.sv" \
  "$rtl/core_regs.sv" \
  "$root/tests/unit/reset_skew_fab_tb.sv" > "$out/fab.f"
printf '%s\n' \
  "${defines[@]}" \
  "$root/tb/models/fakeram7_128x64.sv" \
  "$rtl/sram_128x64.sv" \
  "$rtl/sync_2ff.sv" \
  "$rtl/reset_sync.sv" \
  "$rtl/core_regs.sv" \
  "$rtl/gate_status.sv" \
  "$rtl/ingress_ctr.sv" \
  "$root/tests/unit/reset_skew_core_tb.sv" > "$out/core.f"

# Pass only on a zero exit and a log whose last bench line is BENCH PASS
# A run that ends without a bench verdict says so, to tell a build or crash from a
# failed check.
check_log() {
  local label=$1 log=$2 code=$3 verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "$label: pass"
  elif [ -z "$verdict" ]; then
    echo "$label: FAIL, no verdict (exit $code), see $log"
    grep -m 3 -i 'error' "$log"
    status=1
  else
    echo "$label: FAIL (exit $code), see $log"
    grep -m 5 '^ERROR' "$log"
    status=1
  fi
}

# Build each bench in Verilator, two-state, with random initial values
built=()
for bench in $benches; do
  echo "building reset_skew_${bench}_tb in Verilator"
  if verilator --binary --timing -j 4 --top-module "reset_skew_${bench}_tb" --timescale 1ns/1ps -Wno-fatal \
       --x-initial unique --x-assign unique -Mdir "$out/verilator_$bench" -f "$out/$bench.f" \
       > "$out/verilator_build_$bench.log" 2>&1; then
    built+=("$bench")
  else
    echo "verilator build of reset_skew_${bench}_tb: FAIL, see $out/verilator_build_$bench.log"
    status=1
  fi
done

# Run the builds
for bench in "${built[@]}"; do
  if [ "$bench" = fab ]; then
    for clock in "${fab_clocks[@]}"; do
      read -r core fab phase <<< "$clock"
      for seed in $seeds; do
        log=$out/verilator_fab_${core}_${fab}_${phase}_seed$seed.log
        "$out/verilator_fab/Vreset_skew_fab_tb" +seed="$seed" +core_period="$core" +fab_period="$fab" \
          +fab_phase="$phase" +wdata="$wdata" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
        check_log "verilator fab, core $core ns, fab $fab ns, phase $phase ns, seed $seed" "$log" $?
      done
    done
  else
    for core in "${core_clocks[@]}"; do
      for seed in $seeds; do
        log=$out/verilator_core_${core}_seed$seed.log
        "$out/verilator_core/Vreset_skew_core_tb" +seed="$seed" +core_period="$core" \
          +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
        check_log "verilator core, core $core ns, seed $seed" "$log" $?
      done
    done
  fi
done

# Run both benches in the four-state simulator through its hook: TOP FILELIST PLUSARGS
if [ ! -x "$sim_hook" ]; then
  echo "four-state simulator: FAIL, no hook at $sim_hook"
  status=1
else
  mkdir -p "$out/four_state"
  for bench in $benches; do
    if [ "$bench" = fab ]; then
      for clock in "${fab_clocks[@]}"; do
        read -r core fab phase <<< "$clock"
        for seed in $seeds; do
          log=$out/four_state/fab_${core}_${fab}_${phase}_seed$seed.log
          (cd "$out/four_state" && SIM_SEED=$seed "$sim_hook" reset_skew_fab_tb "$out/fab.f" +seed="$seed" \
            +core_period="$core" +fab_period="$fab" +fab_phase="$phase" +wdata="$wdata") > "$log" 2>&1
          check_log "four-state fab, core $core ns, fab $fab ns, phase $phase ns, seed $seed" "$log" $?
        done
      done
    else
      for core in "${core_clocks[@]}"; do
        for seed in $seeds; do
          log=$out/four_state/core_${core}_seed$seed.log
          (cd "$out/four_state" && SIM_SEED=$seed "$sim_hook" reset_skew_core_tb "$out/core.f" +seed="$seed" \
            +core_period="$core") > "$log" 2>&1
          check_log "four-state core, core $core ns, seed $seed" "$log" $?
        done
      done
    fi
  done
fi

# Report the figures of the nominal clocks
first_seed=${seeds%% *}
echo "figures at 1.176 ns and 2.5 ns, seed $first_seed:"
grep -h '^FIGURE' "$out/verilator_fab_1.176_2.5_0.31_seed$first_seed.log" \
  "$out/verilator_core_1.176_seed$first_seed.log" 2>/dev/null | sed 's/^FIGURE /  /'

if [ $status -eq 0 ]; then
  echo "run_reset_skew: PASS"
else
  echo "run_reset_skew: FAIL"
fi
exit $status
