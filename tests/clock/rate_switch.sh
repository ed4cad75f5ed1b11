#!/bin/bash
# Usage: tests/clock/rate_switch.sh [NETLIST [WORK_DIR [SPEF CORNER]]]
# With a SPEF the netlist is the routed one, timed at that corner (slow or fast).
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${SSU_LEVEL:-ssu}
netlist=${1:-$root/build/$level/synth/ssu.synth.v}
work=${2:-$root/build/$level/checks/rate_switch}
spef=${3:-}
corner=${4:-slow}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
offsets="0.011 1.830 3.648 5.466 7.284 9.102 10.920 12.738"
jobs=4

fail() {
  echo "rate switch: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$netlist" ] || fail "missing netlist $netlist"
macro_master=$(tclsh "$root/tests/level_settings.tcl" macro_master) || fail "no macro_master for level $level"
grep -q "^ *$macro_master " "$netlist" || fail "$netlist has no $macro_master, the macro of level $level"
mkdir -p "$work"
rm -f "$work"/ssu.sdf "$work"/ssu_full.sdf "$work"/sdf.log "$work"/files.f "$work"/run_*.log \
  "$work"/probes.* "$work"/ideal_tree.txt

# PHASE LIMITS
limits=$root/tests/clock/phase_limits.txt
bar=$(awk '$1 == "bar_ns" { print $2 }' "$limits" 2>/dev/null)
requirement=$(awk '$1 == "requirement_ns" { print $2 }' "$limits" 2>/dev/null)
[[ $bar =~ ^[0-9]+\.[0-9]+$ && $requirement =~ ^[0-9]+\.[0-9]+$ ]] \
  || fail "no single bar_ns and requirement_ns in $limits"
echo "LIMITS bar $bar ns, requirement $requirement ns"

# SDF AND PROBES
# Both sessions time the same netlist, the probe session with a clock on clk_hr.
# On a routed netlist the SDF session also reads off the figures for the ideal trees.
if [ -n "$spef" ]; then
  [ -s "$spef" ] || fail "missing parasitics $spef"
  export SSU_SPEF=$spef SSU_CORNER=$corner SSU_TREE=$work/ideal_tree.txt
fi
export SSU_NETLIST=$netlist
SSU_SDF=$work/ssu_full.sdf sta -no_init -exit "$root/tests/clock/write_sdf.tcl" >"$work/sdf.log" 2>&1 &
SSU_PROBES=$work/probes sta -no_init -exit "$root/tests/clock/gated_probes.tcl" >"$work/probes.log" 2>&1 &
wait
grep '^TREE: ' "$work/sdf.log"
grep '^PROBES: ' "$work/probes.log"
grep -q '^PROBES: written' "$work/probes.log" && [ -s "$work/probes.txt" ] \
  || fail "no probes, see $work/probes.log"
grep -q '^SDF: written' "$work/sdf.log" && [ -s "$work/ssu_full.sdf" ] || fail "no SDF, see $work/sdf.log"
if [ -n "$spef" ]; then
  [ -s "$work/ideal_tree.txt" ] || fail "no tree figures, see $work/sdf.log"
fi

# The SRAM runs on its functional model, which has no timing to annotate.
python3 "$root/tests/clock/drop_cells.py" "$work/ssu_full.sdf" "$work/ssu.sdf" "$macro_master" \
  >>"$work/sdf.log" || fail "SDF filter failed, see $work/sdf.log"
grep '^SDF: ' "$work/sdf.log"

cat >"$work/files.f" <<LIST
-DFUNCTIONAL
+incdir+$work
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$macro_master.v
$netlist
$root/tests/clock/tb_rate_switch.sv
LIST

# SIMULATIONS
# One run for each start offset of clk_lr against clk_hr
run=0
for offset in $offsets; do
  "$root/tools/sim_netlist.sh" sdf "$work/files.f" tb_rate_switch "$work/run_$run.log" \
    "+SDF=$work/ssu.sdf" "+LR_OFFSET=$offset" "+BAR_NS=$bar" "+REQUIREMENT_NS=$requirement" &
  run=$((run + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# RESULTS
python3 "$root/tests/clock/summarize.py" "$work" "$bar" "$requirement" $offsets
