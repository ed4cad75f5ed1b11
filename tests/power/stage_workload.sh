#!/bin/bash
# Usage: tests/power/stage_workload.sh WORK_DIR
# The workload test of the bench on WORK_DIR/ssu.v, dumping every net of the block
# into WORK_DIR/workload.vcd.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
level=${SSU_LEVEL:-ssu}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "stage power: FAIL, $1"
  exit 1
}

[ -s "$work/ssu.v" ] || fail "missing netlist $work/ssu.v"
macro_master=$(tclsh "$root/tests/level_settings.tcl" macro_master) || fail "no macro_master for level $level"
rm -f "$work/workload.vcd" "$work/workload.log"
design=$root/design.json
[ "$level" = ssu ] || design=$root/designs/$level.json
defines=$(python3 -c 'import json, sys
for name, value in json.load(open(sys.argv[1])).get("defines", {}).items():
    print(f"-D{name}={value}")' "$design") || fail "no readable defines in $design"

cat >"$work/files.f" <<LIST
-DFUNCTIONAL
$defines
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$macro_master.v
$work/ssu.v
$root/model/ssu_model_pkg.sv
$root/tb/ssu_tb.sv
$root/tests/power/ssu_workload_dump.sv
LIST

status=0
"$root/tools/sim_netlist.sh" zero "$work/files.f" ssu_tb "$work/workload.log" +test=workload "+dump=$work/workload.vcd" \
  || status=$?
grep -q '^BENCH PASS' "$work/workload.log" || fail "workload run did not pass (simulator exit $status, log $work/workload.log)"
[ -s "$work/workload.vcd" ] || fail "no dump at $work/workload.vcd"
echo "stage power: workload run passed, $(du -m "$work/workload.vcd" | cut -f1) MB of activity"
