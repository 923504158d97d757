#!/bin/sh
# Ingress classifier unit test

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seed=${1:-1}
build=${INGRESS_BUILD:-$root/build/ingress/sim}

mkdir -p "$build"
cd "$build"

# list the sources
cat > ingress.f <<EOF
$root/tb/models/fakeram7_128x64.sv
$root/rtl/sram_128x64.sv
$root/rtl/reset_sync.sv
$root/rtl/ingress_skid.sv
$root/rtl/ingress_ctr.sv
$root/rtl/ingress_fifo.sv
$root/rtl/ide_ingress.sv
$here/ingress_tb.sv
EOF

# run another simulator through its hook
# INGRESS_SIMULATOR names the command, which takes a file list, a top module and a seed.
if [ -n "${INGRESS_SIMULATOR:-}" ]; then
  echo "run_ingress: $INGRESS_SIMULATOR, seed $seed"
  $INGRESS_SIMULATOR "$build/ingress.f" ingress_tb "$seed" | tee ingress_other.log
  grep -q '^PASS' ingress_other.log
  exit
fi

# build and run in Verilator
echo "run_ingress: building in $build"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module ingress_tb -Mdir obj -f ingress.f > build.log 2>&1 || {
  cat build.log
  echo "FAIL: ingress_tb did not build"
  exit 1
}

echo "run_ingress: running with seed $seed"
./obj/Vingress_tb +verilator+seed+"$seed" | tee ingress.log
grep -q '^PASS' ingress.log
