#!/bin/bash
# Usage: tests/xstate/xstate.sh [NETLIST [WORK_DIR]]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/ssu/synth/ssu.synth.v}
work=${2:-$root/build/checks/xstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ ! -s "$netlist" ]; then
  echo "xstate: FAIL, missing netlist $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/files.f" "$work/simulation.log"

cat >"$work/files.f" <<LIST
-DFUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$netlist
$root/tests/xstate/tb_xstate.sv
LIST

# SIMULATION
status=0
"$root/tools/sim_netlist.sh" zero "$work/files.f" tb_xstate "$work/simulation.log" || status=$?
grep -E '^(CHECK|ERROR|FIGURE)' "$work/simulation.log"
closing=$(grep -E '^xstate: [0-9]+ passed, [0-9]+ failed$' "$work/simulation.log" || true)
if [ "$status" -ne 0 ] || [ -z "$closing" ]; then
  echo "xstate: FAIL, run incomplete (simulator exit $status, log $work/simulation.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(echo "$closing" | sed -E 's/^xstate: ([0-9]+) passed, ([0-9]+) failed$/\1/')
failed=$(echo "$closing" | sed -E 's/^xstate: ([0-9]+) passed, ([0-9]+) failed$/\2/')
if [ "$passed" -ne 4 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
