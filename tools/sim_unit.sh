#!/bin/bash
# Four-state unit simulation: sim_unit.sh TOP FILELIST [PLUSARGS...]
set -euo pipefail
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads 1 "$@"
