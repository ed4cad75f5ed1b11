#!/bin/bash
# Usage: flow/power_compare_bad.sh RELEASE_1_1_DIR WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
  echo "power compare bad: FAIL, usage: power_compare_bad.sh RELEASE_1_1_DIR WORK_DIR"
  exit 1
fi
baseline=$(cd "$1" && pwd) || exit 1
work=$2
export PYTHONDONTWRITEBYTECODE=1
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Runs one case. An empty message means the comparison must pass, any other that it
# must fail with that message.
run_case() {
  local name=$1 message=$2 status=0
  shift 2
  python3 "$root/flow/power_compare.py" "$work/$name/power_compare.txt" "$@" >"$work/$name.log" 2>&1 || status=$?
  local last
  last=$(tail -1 "$work/$name.log")
  if [ -z "$message" ] && [ "$status" -eq 0 ]; then
    echo "power compare bad: $name passes as it must"
    passed=$((passed + 1))
  elif [ -z "$message" ]; then
    echo "power compare bad: $name fails where it must pass: $last"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "power compare bad: $name passed where it must fail"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "power compare bad: $name fails as it must: $last"
    passed=$((passed + 1))
  else
    echo "power compare bad: $name fails for another reason: $last"
    failed=$((failed + 1))
  fi
}

# A run folder of links, whose files can then be replaced one by one.
linked_copy() {
  local source=$1 target=$2
  mkdir -p "$target/power" "$target/layout"
  ln -sf "$source/report.json" "$target/report.json"
  ln -sf "$source/power/instances.tsv" "$target/power/instances.tsv"
  ln -sf "$source/layout/final.v" "$target/layout/final.v"
}

# CASES
# Each case compares a broken idle run with the intact workload run.
workload=$baseline/workload

linked_copy "$baseline/idle" "$work/missing_tsv/idle"
rm "$work/missing_tsv/idle/power/instances.tsv"
run_case missing_tsv "missing input" "release 1.1" workload "$workload" "release 1.1" idle "$work/missing_tsv/idle"

linked_copy "$baseline/idle" "$work/missing_run/idle"
run_case missing_run "missing input" "release 1.1" workload "$workload" "revision C" idle "$work/no_such_run"

linked_copy "$baseline/idle" "$work/tsv_line/idle"
rm "$work/tsv_line/idle/power/instances.tsv"
sed '200s/\t[^\t]*$/\t1.2e-5x/' "$baseline/idle/power/instances.tsv" >"$work/tsv_line/idle/power/instances.tsv"
run_case tsv_line "line not understood" "release 1.1" workload "$workload" "release 1.1" idle "$work/tsv_line/idle"

linked_copy "$baseline/idle" "$work/tsv_sum/idle"
rm "$work/tsv_sum/idle/power/instances.tsv"
grep -v '^g_bank\[0\]' "$baseline/idle/power/instances.tsv" >"$work/tsv_sum/idle/power/instances.tsv"
run_case tsv_sum "instance powers add up to" "release 1.1" workload "$workload" "release 1.1" idle "$work/tsv_sum/idle"

linked_copy "$baseline/idle" "$work/report_cut/idle"
rm "$work/report_cut/idle/report.json"
head -c 2000 "$baseline/idle/report.json" >"$work/report_cut/idle/report.json"
run_case report_cut "is not understood" "release 1.1" workload "$workload" "release 1.1" idle "$work/report_cut/idle"

linked_copy "$baseline/idle" "$work/report_figure/idle"
rm "$work/report_figure/idle/report.json"
sed 's/"clock_power_mw"/"clock_mw"/' "$baseline/idle/report.json" >"$work/report_figure/idle/report.json"
run_case report_figure "gives no clock_power_mw" "release 1.1" workload "$workload" "release 1.1" idle "$work/report_figure/idle"

linked_copy "$baseline/idle" "$work/netlist_cut/idle"
rm "$work/netlist_cut/idle/layout/final.v"
lines=$(wc -l <"$baseline/idle/layout/final.v")
head -n $((lines / 2)) "$baseline/idle/layout/final.v" >"$work/netlist_cut/idle/layout/final.v"
run_case netlist_cut "not understood\|are not in" "release 1.1" workload "$workload" "release 1.1" idle "$work/netlist_cut/idle"

linked_copy "$baseline/idle" "$work/other_layout/idle"
rm "$work/other_layout/idle/report.json"
sed -E 's/(\.def": ")[0-9a-f]{8}/\100000000/' "$baseline/idle/report.json" >"$work/other_layout/idle/report.json"
run_case other_layout "different layouts" "release 1.1" workload "$workload" "release 1.1" idle "$work/other_layout/idle"

linked_copy "$baseline/idle" "$work/other_window/idle"
rm "$work/other_window/idle/report.json"
sed 's/counted from 400 to 1900 ns/counted from 400 to 1800 ns/' "$baseline/idle/report.json" >"$work/other_window/idle/report.json"
run_case other_window "window idle" "release 1.1" idle "$baseline/idle" "revision C" idle "$work/other_window/idle"

linked_copy "$baseline/idle" "$work/intact/idle"
run_case intact "" "release 1.1" workload "$workload" "release 1.1" idle "$work/intact/idle"

echo "power compare bad: $passed passed, $failed failed"
test "$failed" -eq 0
