#!/bin/bash
# Usage: tools/scan_sim.sh FILE_LIST TOP LOG
set -euo pipefail
file_list=$1
top=$2
log=$3

# Zero-delay cells, four threads, fixed seed
poppy sim -f "$file_list" --top "$top" -nospecify --threads 4 --build-threads 4 --seed 1 >"$log" 2>&1
