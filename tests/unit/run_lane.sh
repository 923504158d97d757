#!/bin/sh
# AES lane unit test

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seed=${1:-1}
build=${LANE_BUILD:-$root/build/lane/sim}

mkdir -p "$build"
cd "$build"

# run another simulator through its hook
# LANE_SIMULATOR names the command, which takes a file list, a top module and a seed.
if [ -n "${LANE_SIMULATOR:-}" ]; then
  echo "run_lane: $LANE_SIMULATOR, seed $seed"
  $LANE_SIMULATOR "$here/aes_lane.f" aes_lane_tb "$seed" | tee lane_other.log
  grep -q '^PASS' lane_other.log
  exit
fi

# build and run in Verilator
echo "run_lane: building in $build"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module aes_lane_tb -Mdir obj -F "$here/aes_lane.f" > build.log 2>&1 || {
  cat build.log
  echo "FAIL: aes_lane_tb did not build"
  exit 1
}

echo "run_lane: running with seed $seed"
./obj/Vaes_lane_tb +verilator+seed+"$seed" | tee lane.log
grep -q '^PASS' lane.log
