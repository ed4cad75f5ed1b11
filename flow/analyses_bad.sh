#!/bin/bash
# Usage: flow/analyses_bad.sh SIGNOFF_OUT BUILD WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
  echo "analyses bad: FAIL, usage: analyses_bad.sh SIGNOFF_OUT BUILD WORK_DIR"
  exit 1
fi
signoff_out=$(cd "$1" && pwd) || exit 1
build=$(cd "$2" && pwd) || exit 1
work=$3
export PYTHONDONTWRITEBYTECODE=1
python_exe=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
check="analyses bad"
source "$root/flow/bad_cases.sh"

# A sign-off folder of links, whose named files can then be replaced one by one.
linked_copy() {
  local target=$1
  mkdir -p "$target/ir" "$target/layout" "$target/power"
  ln -sf "$signoff_out/report.json" "$target/report.json"
  ln -sf "$signoff_out/layout/final.def" "$target/layout/final.def"
  ln -sf "$signoff_out/power/instances.tsv" "$target/power/instances.tsv"
  for file in "$signoff_out"/ir/*.log "$signoff_out"/ir/*.tcl "$signoff_out"/ir/*.voltage.csv; do
    ln -sf "$file" "$target/ir/$(basename "$file")"
  done
}

# IR MAPS
linked_copy "$work/ir_line"
rm "$work/ir_line/ir/VDD.voltage.csv"
sed '100s/,[^,]*$/,1.19x/' "$signoff_out/ir/VDD.voltage.csv" >"$work/ir_line/ir/VDD.voltage.csv"
run_case ir_line "line not understood" "$python_exe" "$root/flow/ir_map.py" "$work/ir_line" "$work/ir_line/out"

linked_copy "$work/ir_missing"
rm "$work/ir_missing/ir/VSS.voltage.csv"
run_case ir_missing "missing input" "$python_exe" "$root/flow/ir_map.py" "$work/ir_missing" "$work/ir_missing/out"

linked_copy "$work/ir_report"
rm "$work/ir_report/report.json"
sed -E 's/"text": "([0-9.]+) % \(at most/"text": "1\1 % (at most/g' "$signoff_out/report.json" >"$work/ir_report/report.json"
run_case ir_report "the report gives" "$python_exe" "$root/flow/ir_map.py" "$work/ir_report" "$work/ir_report/out"

# POWER SUMMARY
# The closed-gate shares are read from a file of the gate check's lines.
power() {
  python3 "$root/flow/power_summary.py" "$1" "$build/final/ssu.v" "$2" "$3" "$1/out/power_summary.txt"
}

share_lines() {
  for engine in 0 1 2 3; do
    echo "workload: engine $engine gate closed 50.0% of 2235 core cycles"
  done
}

linked_copy "$work/power_missing"
run_case power_missing "missing input" power "$work/power_missing" "$build/final/ssu.def" "$work/power_missing/gate_shares.txt"

linked_copy "$work/power_none"
printf '\n\n' >"$work/power_none/gate_shares.txt"
run_case power_none "no 'workload: engine N gate closed' line" power "$work/power_none" "$build/final/ssu.def" "$work/power_none/gate_shares.txt"

linked_copy "$work/power_line"
share_lines >"$work/power_line/gate_shares.txt"
echo "workload: engine 2 gate closed about half of 4000 core cycles" >>"$work/power_line/gate_shares.txt"
run_case power_line "line not understood" power "$work/power_line" "$build/final/ssu.def" "$work/power_line/gate_shares.txt"

linked_copy "$work/power_engines"
echo "workload: engine 0 gate closed 61.5% of 2235 core cycles" >"$work/power_engines/gate_shares.txt"
run_case power_engines "gives engines" power "$work/power_engines" "$build/final/ssu.def" "$work/power_engines/gate_shares.txt"

linked_copy "$work/power_layout"
share_lines >"$work/power_layout/gate_shares.txt"
run_case power_layout "was run on another layout" power "$work/power_layout" "$build/final/ssu.v" "$work/power_layout/gate_shares.txt"

linked_copy "$work/power_good"
share_lines >"$work/power_good/gate_shares.txt"
run_case power_good "" power "$work/power_good" "$build/final/ssu.def" "$work/power_good/gate_shares.txt"

# SCAN FIGURES
# The first run has no chain file, and leaves the order traced from the netlist,
# from which the other cases are made.
run_case scan_missing "missing input" \
  python3 "$root/flow/scan_figures.py" "$build/final/ssu.v" "$work/no_chains.txt" "$work/scan/scan_figures.txt"
traced=$work/scan/scan_figures_traced_chains.txt
if [ -s "$traced" ]; then
  run_case scan_same "" python3 "$root/flow/scan_figures.py" "$build/final/ssu.v" "$traced" "$work/scan_same/scan_figures.txt"
  awk 'NR == 11 { held = $0; next } NR == 12 { print; print held; next } { print }' "$traced" >"$work/swapped_chains.txt"
  run_case scan_swapped "differs from the chain file" \
    python3 "$root/flow/scan_figures.py" "$build/final/ssu.v" "$work/swapped_chains.txt" "$work/scan_swapped/scan_figures.txt"
  sed '1s/^chain 0 \([0-9]*\)$/chain 0 9\1/' "$traced" >"$work/header_chains.txt"
  run_case scan_header "header says" \
    python3 "$root/flow/scan_figures.py" "$build/final/ssu.v" "$work/header_chains.txt" "$work/scan_header/scan_figures.txt"
else
  echo "analyses bad: no traced chain order in $traced"
  failed=$((failed + 1))
fi

finish_cases
