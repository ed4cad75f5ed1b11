#!/bin/bash
# Usage: tools/equiv.sh [--netlist PLACED.v] [--folder DIR]
# Exit 0 only on a proof, 1 where a difference was found, 2 for any other end.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SSU_BUILD:-build/ssu}
folder=$(realpath -m "$build")/equiv
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --folder)  folder=$(realpath -m "$2"); shift 2 ;;
    *) echo "equiv: FAIL unknown argument $1"; exit 2 ;;
  esac
done

layout_run=${LAYOUT_RUN:-laypnr -exit}
synthesis=${SYNTHESIS:-gatesyn}
threads=8
budget_rtl=300
budget_placed=200
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The map depth follows the synthesis script: 256 takes no define.
map_depth=${SSU_MAP_DEPTH:-256}
macro_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_${map_depth}x32_c2_bm_bist_slow_1p08V_125C.lib
depth_define=()
if [ "$map_depth" != 256 ]; then
  depth_define=(-D "SSU_MAP_DEPTH=$map_depth")
fi
start=$SECONDS

fail() {
  echo "equiv: FAIL $*"
  exit 2
}

# The checker refuses a path through a symbolic link and inputs in its working folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
inputs=$folder/in
rm -rf "$inputs"
mkdir -p "$inputs" "$folder/synth"

# PLACED NETLIST
if [ -z "$netlist" ]; then
  netlist=$folder/ssu.placed.v
  odb=$build/placed.odb
  [ -f "$odb" ] || fail "no $odb"
  if [ ! -f "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
    SSU_EQUIV_DB=$odb SSU_EQUIV_NETLIST=$netlist.new \
      $layout_run tools/equiv_write_netlist.tcl > "$folder/write_netlist.log" 2>&1 \
      || fail "netlist not written from $odb, see $folder/write_netlist.log"
    mv "$netlist.new" "$netlist"
  fi
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# SYNTHESIS WITH STAGES
# The flow's script runs unchanged, with -stages added to its synthesize call. The stages
# guide the proof and leave the netlist as it is.
cat > "$folder/synth/stages.tcl" <<EOF
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $inputs/stages {*}\$args
}
set argv [list $folder/synth]
source tools/synth.tcl
EOF
$synthesis "$folder/synth/stages.tcl" > "$folder/synth/synth.log" 2>&1 \
  || fail "synthesis with stages, see $folder/synth/synth.log"
synth_note=""
if ! cmp -s "$folder/synth/ssu.synth.v" "$build/synth/ssu.synth.v"; then
  synth_note=" (the new synthesis differs from $build/synth/ssu.synth.v)"
fi

# SCAN OUTPUTS OFF
# The chains drive scan_out in the placed netlist only, so the port leaves every design.
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('module ssu')
end = text.index(');', start)
header = re.sub(r'\s*\bscan_out\b\s*,', '', text[start:end], count=1)
body, count = re.subn(r'\boutput(\s*\[7:0\])\s+scan_out\s*;', r'wire\1 scan_out;', text[end:], count=1)
if count != 1 or header == text[start:end]:
    sys.exit(f'scan_out not found in {source}')
open(target, 'w').write(text[:start] + header + body)
EOF
}
strip_scan_out "$folder/synth/ssu.synth.v" "$inputs/ssu.synth.v" || fail "scan_out not taken off the synthesized netlist"
strip_scan_out "$netlist" "$inputs/ssu.placed.v" || fail "scan_out not taken off $netlist"

# REFERENCE
$synthesis ref --top ssu "${depth_define[@]}" --lib "$cell_lib" --lib "$macro_lib" --remove-port scan_out \
  --threads $threads --findings "$folder/ref.findings" \
  -o "$inputs/ref.v" rtl/*.sv > "$folder/ref.log" 2>&1 \
  || fail "reference not written, see $folder/ref.log"

# Out-of-range reads are x in the reference, which golden_x: dont_care lets the netlist fill.
# Any other finding of this kind needs a look before it is let off the same way.
unexpected=$(awk '$1 ~ /^(undriven|full_case|parallel_case|z|latch|stop)$/' "$folder/ref.findings")
[ -z "$unexpected" ] || fail "reference findings to review: $(echo "$unexpected" | head -3 | tr '\n' ';')"

# JOBS
cd "$folder"
cat > rtl_synth.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/ssu.synth.v', 'in/ref.v.boxes']
verilog_design1_top: ssu
verilog_design2_top: ssu
liberty_files: ['$cell_lib', '$macro_lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_bx, clk_hr, clk_lr, clk_scan]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget_rtl
report_json: rtl_synth.json
log_file: rtl_synth.log
EOF

cat > synth_placed.yaml <<EOF
input_paths:
  - in/ssu.synth.v
  - in/ssu.placed.v
verilog_design1_top: ssu
verilog_design2_top: ssu
liberty_files: ['$cell_lib', '$macro_lib']
registers: paired
golden_x: free
clock: [clk_bx, clk_hr, clk_lr, clk_scan]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget_placed
report_json: synth_placed.json
log_file: synth_placed.log
EOF

# PROOFS
# One job of the RTL against the placed netlist ended without an answer, so the proof goes
# through the synthesized netlist, which the stages lead to and which pairs with the placed
# netlist register by register. Both jobs run, so that a failure shows where it lies.
run_job() {
  local job=$1 budget=$2 status=0
  timeout $((budget + 60)) eqcheck --config "$job.yaml" > "$job.out" 2>&1 || status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$job.out" | tail -1 | sed 's/^Verdict: //; s/): .*/)/')
  if [ $status -eq 0 ] && [ "$verdict" != "EQUIVALENT (exit 0)" ]; then
    status=2
  fi
  echo "${verdict:-no verdict (exit $status)}" > "$job.verdict"
  return $status
}

status_rtl=0
status_placed=0
run_job rtl_synth $budget_rtl || status_rtl=$?
run_job synth_placed $budget_placed || status_placed=$?
grep -h 'Verdict:' rtl_synth.out synth_placed.out > claims.txt || true
summary="RTL to synthesis $(cat rtl_synth.verdict), synthesis to placed $(cat synth_placed.verdict)"
elapsed=$((SECONDS - start))

if [ $status_rtl -eq 0 ] && [ $status_placed -eq 0 ]; then
  echo "equiv: PASS $netlist equals the RTL: $summary, ${elapsed} s$synth_note"
  exit 0
fi
echo "equiv: FAIL $netlist: $summary, ${elapsed} s, see $folder$synth_note"
if [ $status_rtl -eq 1 ] || [ $status_placed -eq 1 ]; then
  exit 1
fi
exit 2
