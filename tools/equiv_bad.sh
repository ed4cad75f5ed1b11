#!/bin/bash
# Usage: tools/equiv_bad.sh
# Makes one AND gate an OR, once in a copy of the placed netlist (engine merge) for the whole
# check, and once in a copy of the synthesized netlist (intake) for its first step alone.
# Exits 0 only if both copies are refused with exit 1.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SSU_BUILD:-build/ssu}
layout_run=${LAYOUT_RUN:-laypnr -exit}
folder=$(realpath -m "$build")/equiv/bad
rm -rf "$folder"
mkdir -p "$folder"

# The first two-input AND that reads a net with the given name becomes an OR.
change_gate() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re, sys
source, target, net = sys.argv[1:4]
text = open(source).read()
for match in re.finditer(r'\bsg13g2_and2_1(\s+(\S+)\s*\(([^;]*)\);)', text):
    if net in match.group(3):
        open(target, 'w').write(text[:match.start()] + 'sg13g2_or2_1' + match.group(1) + text[match.end():])
        print(match.group(2), ' '.join(match.group(3).split()))
        break
else:
    sys.exit(f'no AND gate reads {net}')
EOF
}

# PLACED NETLIST, WHOLE CHECK
SSU_EQUIV_DB=$build/placed.odb SSU_EQUIV_NETLIST=$folder/ssu.placed.v \
  $layout_run tools/equiv_write_netlist.tcl > "$folder/write_netlist.log" 2>&1 \
  || { echo "equiv_bad: FAIL netlist not written, see $folder/write_netlist.log"; exit 2; }
changed=$(change_gate "$folder/ssu.placed.v" "$folder/ssu.bad.v" "u_engine.kept_q[") \
  || { echo "equiv_bad: FAIL no gate to change in the placed netlist"; exit 2; }
placed_instance=${changed%% *}
echo "equiv_bad: placed netlist, sg13g2_and2_1 $changed made sg13g2_or2_1"

placed_status=0
tools/equiv.sh --netlist "$folder/ssu.bad.v" --folder "$folder/run" | tee "$folder/equiv.out" || placed_status=$?
placed_named=no
grep -q "suspect: $placed_instance " "$folder/run/synth_placed.out" && placed_named=yes

# SYNTHESIZED NETLIST, FIRST STEP
# The job and inputs of the run above are copied, and the gate is changed in the copy.
synth_folder=$folder/rtl
mkdir -p "$synth_folder"
cp -r "$folder/run/in" "$synth_folder/"
cp "$folder/run/rtl_synth.yaml" "$synth_folder/"
changed=$(change_gate "$synth_folder/in/ssu.synth.v" "$synth_folder/in/ssu.synth.v" "u_intake.stub_q[") \
  || { echo "equiv_bad: FAIL no gate to change in the synthesized netlist"; exit 2; }
synth_instance=${changed%% *}
echo "equiv_bad: synthesized netlist, sg13g2_and2_1 $changed made sg13g2_or2_1"

synth_status=0
budget=$(awk '/^budget_wall_s:/ {print $2}' "$synth_folder/rtl_synth.yaml")
(cd "$synth_folder" && timeout $((budget + 60)) eqcheck --config rtl_synth.yaml > rtl_synth.out 2>&1) || synth_status=$?
synth_verdict=$(grep -o 'Verdict: .*' "$synth_folder/rtl_synth.out" | tail -1 | sed 's/^Verdict: //; s/): .*/)/')
synth_named=no
grep -q "suspect: $synth_instance " "$synth_folder/rtl_synth.out" && synth_named=yes
echo "equiv_bad: RTL to synthesis ${synth_verdict:-no verdict (exit $synth_status)}"

# RESULT
summary="placed copy exit $placed_status (cell named: $placed_named), synthesized copy exit $synth_status (cell named: $synth_named)"
if [ $placed_status -eq 1 ] && grep -q "synthesis to placed NOT-EQUIVALENT (exit 1)" "$folder/equiv.out" \
   && [ $synth_status -eq 1 ]; then
  echo "equiv_bad: PASS both changed netlists refused as not equivalent: $summary"
  exit 0
fi
echo "equiv_bad: FAIL exit 1 expected for both: $summary"
exit 1
