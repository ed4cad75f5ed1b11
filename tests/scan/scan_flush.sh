#!/bin/bash
# Usage: tests/scan/scan_flush.sh NETLIST [CHAIN_FILE [WORK_DIR]]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "scan flush: FAIL, no netlist given"
  exit 1
fi
netlist=$1
level=${SSU_LEVEL:-ssu}
chain_file=${2:-$root/build/$level/scan_chains.txt}
work=${3:-$root/build/$level/checks/scan_flush}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for input in "$netlist" "$chain_file"; do
  if [ ! -s "$input" ]; then
    echo "scan flush: FAIL, missing input $input"
    exit 1
  fi
done
if ! macro_master=$(tclsh "$root/tests/level_settings.tcl" macro_master) \
    || ! grep -q "^ *$macro_master " "$netlist"; then
  echo "scan flush: FAIL, $netlist has no ${macro_master:-macro} of level $level"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/tb_scan_flush.sv" "$work/sg13g2_stdcell_delayed_q.v" "$work/files.f" "$work/simulation.log"

# TESTBENCH
python3 "$root/tests/scan/make_flush_bench.py" "$chain_file" "$work/tb_scan_flush.sv"

# CELL MODELS
# The kit's flop and latch models switch Q in zero time, so a flop deeper in the clock tree
# would take its neighbour's new value. A run-time copy delays Q by 0.1 ns.
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #0.1 (\2, int_fwire_\3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$work/sg13g2_stdcell_delayed_q.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_delayed_q.v" || true)
if [ "$delayed" -lt 10 ]; then
  echo "scan flush: FAIL, only $delayed flop outputs delayed in the cell models"
  exit 1
fi

cat >"$work/files.f" <<LIST
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$work/sg13g2_stdcell_delayed_q.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$macro_master.v
$netlist
$work/tb_scan_flush.sv
LIST

# SIMULATION
status=0
"$root/tools/scan_sim.sh" "$work/files.f" tb_scan_flush "$work/simulation.log" || status=$?
grep -E '^scan flush|^chain [0-9]+ after' "$work/simulation.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan flush: 8 passed, 0 failed$' "$work/simulation.log"; then
  echo "scan flush: FAIL (simulator exit $status, log $work/simulation.log)"
  exit 1
fi
echo "scan flush: PASS"
