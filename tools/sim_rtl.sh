#!/bin/bash
# Usage: tools/sim_rtl.sh FILE_LIST TOP LOG [PLUSARG...]
set -euo pipefail
file_list=$1
top=$2
log=$3
shift 3

# Four states, cells without timing, the bench's timescale where a file sets none.
# One thread each and a fixed seed, since the callers run several at once.
poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 "$@" >"$log" 2>&1
