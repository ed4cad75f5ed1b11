#!/bin/bash
# Usage: tools/sim_netlist.sh sdf|zero FILE_LIST TOP LOG [PLUSARG...]
# sdf: cell delays from the SDF that the testbench annotates, late values of each triple.
# zero: the kit's cell models without delays or timing checks.
set -euo pipefail
mode=$1
file_list=$2
top=$3
log=$4
shift 4

case $mode in
  sdf)  timing=(-sdf_mtm max) ;;
  zero) timing=(-nospecify) ;;
  *)    echo "sim_netlist: unknown mode $mode" >"$log"; exit 2 ;;
esac

# One thread each, fixed seed
poppy sim -f "$file_list" --top "$top" "${timing[@]}" --threads 1 --build-threads 1 --seed 1 "$@" >"$log" 2>&1
