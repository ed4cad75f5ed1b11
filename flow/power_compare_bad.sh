#!/bin/bash
# Usage: flow/power_compare_bad.sh RECORD_CSV WORKLOAD_RUN IDLE_RUN WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 4 ]; then
  echo "power compare bad: FAIL, usage: power_compare_bad.sh RECORD_CSV WORKLOAD_RUN IDLE_RUN WORK_DIR"
  exit 1
fi
for input in "$1" "$2/report.json" "$3/report.json"; do
  if [ ! -s "$input" ]; then
    echo "power compare bad: FAIL, missing input $input"
    exit 1
  fi
done
record=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
workload=$(cd "$2" && pwd)
idle=$(cd "$3" && pwd)
work=$4
export PYTHONDONTWRITEBYTECODE=1
rm -rf "$work"
mkdir -p "$work"
check="power compare bad"
source "$root/flow/bad_cases.sh"

compare() {
  local name=$1 message=$2
  shift 2
  run_case "$name" "$message" python3 "$root/flow/power_compare.py" "$work/$name/power_compare.txt" "$@"
}

# A copy of the idle run made of links, but for one file, which is the output of the
# filter given (left out without one).
idle_with() {
  local name=$1 file=$2 kept
  shift 2
  mkdir -p "$work/$name/idle/power" "$work/$name/idle/layout"
  for kept in report.json power/instances.tsv layout/final.v; do
    [ "$kept" = "$file" ] || ln -sf "$idle/$kept" "$work/$name/idle/$kept"
  done
  if [ $# -gt 0 ]; then
    "$@" "$idle/$file" >"$work/$name/idle/$file"
  fi
}

# RUN FOLDERS
# Each case sets a broken idle run beside the intact workload run.
idle_with missing_tsv power/instances.tsv
compare missing_tsv "missing input" "revision C" workload "$workload" "revision C" idle "$work/missing_tsv/idle"

compare missing_run "missing input" "revision C" workload "$workload" "revision C" idle "$work/no_such_run"

idle_with tsv_line power/instances.tsv sed '200s/\t[^\t]*$/\t1.2e-5x/'
compare tsv_line "line not understood" "revision C" workload "$workload" "revision C" idle "$work/tsv_line/idle"

idle_with tsv_sum power/instances.tsv grep -v '^g_bank\[0\]'
compare tsv_sum "instance powers add up to" "revision C" workload "$workload" "revision C" idle "$work/tsv_sum/idle"

idle_with report_cut report.json head -c 2000
compare report_cut "is not understood" "revision C" workload "$workload" "revision C" idle "$work/report_cut/idle"

idle_with report_figure report.json sed 's/"clock_power_mw"/"clock_mw"/'
compare report_figure "gives no clock_power_mw" "revision C" workload "$workload" "revision C" idle "$work/report_figure/idle"

half=$(( $(wc -l <"$idle/layout/final.v") / 2 ))
idle_with netlist_cut layout/final.v head -n "$half"
compare netlist_cut "not understood\|are not in" "revision C" workload "$workload" "revision C" idle "$work/netlist_cut/idle"

idle_with other_layout report.json sed -E 's/(\.def": ")[0-9a-f]{8}/\100000000/'
compare other_layout "different layouts" "revision C" workload "$workload" "revision C" idle "$work/other_layout/idle"

idle_with other_window report.json sed -E 's/counted from ([0-9.]+)/counted from 1\1/'
compare other_window "window idle" "release 1.1" idle "$record" "revision C" idle "$work/other_window/idle"

# RECORD
# Release 1.1's record, missing, spoilt or asked for a run that it does not hold.
compare record_missing "missing input" "release 1.1" workload "$work/no_such_record.csv"

sed -E '/,workload,unit,u_intake,/s/,[^,]*$/,1.6o5/' "$record" >"$work/record_line.csv"
compare record_line "line not understood" "release 1.1" workload "$work/record_line.csv"

head -n 60 "$record" >"$work/record_cut.csv"
compare record_cut "cut short" "release 1.1" workload "$work/record_cut.csv"

sed -E '/,idle,unit,u_packer,/s/,([^,]*)$/,1\1/' "$record" >"$work/record_sum.csv"
compare record_sum "add up to" "release 1.1" workload "$work/record_sum.csv"

compare record_label "holds no run" "revision C" workload "$record"

# INTACT
compare intact "" "release 1.1" workload "$record" "revision C" workload "$workload" \
  "release 1.1" idle "$record" "revision C" idle "$idle"

finish_cases
