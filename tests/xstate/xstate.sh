#!/bin/bash
# Usage: tests/xstate/xstate.sh [NETLIST [WORK_DIR]]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${SSU_LEVEL:-ssu}
netlist=${1:-$root/build/$level/synth/ssu.synth.v}
work=${2:-$root/build/$level/checks/xstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "xstate: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$netlist" ] || fail "missing netlist $netlist"
macro_master=$(tclsh "$root/tests/level_settings.tcl" macro_master) || fail "no macro_master for level $level"
grep -q "^ *$macro_master " "$netlist" || fail "$netlist has no $macro_master, the macro of level $level"
mkdir -p "$work"
rm -f "$work/files.f" "$work/simulation.log"

cat >"$work/files.f" <<LIST
-DFUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$macro_master.v
$netlist
$root/tests/xstate/tb_xstate.sv
LIST

# SIMULATION
status=0
"$root/tools/sim_netlist.sh" zero "$work/files.f" tb_xstate "$work/simulation.log" || status=$?
grep -E '^(CHECK|ERROR|FIGURE)' "$work/simulation.log"
closing=$(grep -E '^xstate: [0-9]+ passed, [0-9]+ failed$' "$work/simulation.log" || true)
if [ "$status" -ne 0 ] || [ -z "$closing" ]; then
  fail "run incomplete (simulator exit $status, log $work/simulation.log)"
fi
passed=$(echo "$closing" | sed -E 's/^xstate: ([0-9]+) passed, ([0-9]+) failed$/\1/')
failed=$(echo "$closing" | sed -E 's/^xstate: ([0-9]+) passed, ([0-9]+) failed$/\2/')
if [ "$passed" -ne 4 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
