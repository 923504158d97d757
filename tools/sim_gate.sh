#!/bin/bash
# Four-state netlist simulation: sim_gate.sh TOP FILELIST [PLUSARGS...]
set -euo pipefail
top=$1
list=$2
shift 2

# Run the cell models without their specify blocks, as a zero-delay netlist
exec poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" -nospecify "$@"
