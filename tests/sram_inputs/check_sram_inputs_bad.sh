#!/bin/bash
# Usage: tests/sram_inputs/check_sram_inputs_bad.sh NETLIST WORK_DIR
# Passes only if the check refuses a copy with a live reset on a macro address register.
set -euo pipefail
here=$(dirname "$0")
mkdir -p "$2"
python3 "$here/break_reset.py" "$1" "$2/broken.v"
if python3 "$here/check_sram_inputs.py" "$2/broken.v"; then
  echo "sram inputs: the broken copy passed"
  exit 1
fi
echo "sram inputs: the broken copy failed as expected"
