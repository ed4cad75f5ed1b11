#!/bin/bash
# Usage: tests/power/enable_duty.sh [RTL_DIR [WORK_DIR [RESULT_FILE [BIND_FILE]]]]
# The table goes to RESULT_FILE only when the run passes and every group has its line.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/power/enable_duty}
result=${3:-$root/build/power/enable_duty.txt}
bind_file=${4:-$root/tests/power/ssu_enable_bind.sv}

fail() {
  echo "enable duty: FAIL, $1"
  exit 1
}

rm -f "$result"
[ -s "$rtl/ssu.sv" ] || fail "missing RTL $rtl/ssu.sv"
[ -s "$bind_file" ] || fail "missing bind file $bind_file"
rtl=$(cd "$rtl" && pwd)
mkdir -p "$work"
rm -f "$work/files.f" "$work/workload.log"

# GROUPS
# Every core register group with a load enable, as unit and register
groups=(
  "ssu_pkt_rx packet_q"
  "ssu_pkt_rx k_minus1_q/rate_q/lock_q"
  "ssu_pkt_rx hold_count_q"
  "ssu_cone_table entry_q"
  "ssu_dispatch queue_*_q"
  "ssu_dispatch write_pointer_q"
  "ssu_dispatch read_pointer_q"
  "ssu_dispatch engine_q"
  "ssu_dispatch engine_wait_q"
  "ssu_engine context_*_q"
  "ssu_engine evaluate_*_q"
  "ssu_engine done_*_q"
  "ssu_packer queue_*_q"
  "ssu_packer write_pointer_q"
  "ssu_packer read_pointer_q"
  "ssu_packer output_data_q"
  "ssu_packer word_q"
  "ssu_packer output_valid_q"
)

# FILE LIST
source "$root/tests/gates/bench_files.sh"
write_bench_files "$rtl" "$root" design.json "$work/files.f" "$root/tests/power/ssu_enable_monitor.sv" "$bind_file"

# WORKLOAD RUN
# The idle window lies after the last configuration write and before the first request.
workload=$(design_list "$root/design.json" bench plusargs | grep -E '(^| )\+test=workload( |$)')
[ "$(echo "$workload" | grep -c .)" -eq 1 ] || fail "no single workload run in design.json"
log=$work/workload.log
status=0
# shellcheck disable=SC2086
"$root/tools/sim_rtl.sh" "$work/files.f" ssu_tb "$log" $workload +idle_from_ns=400 +idle_to_ns=1900 || status=$?
[ "$status" -eq 0 ] || fail "simulator exit $status (log $log)"
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS (log $log)"

# TABLE
# A group of 8 or more flops outside the engines whose busiest copy loads in under
# half the cycles must be gated.
number='[0-9]+\.[0-9]+'
pattern="^enable duty: ([a-z_]+) ([a-z_*/0-9]+): ([0-9]+) x ([0-9]+) flops, (gated|not gated|engine gate), run ($number)% \(busiest ($number)%\) of ([0-9]+) edges, idle ($number)% \(busiest ($number)%\) of ([0-9]+) edges$"
table=$(printf '%-15s %-24s %6s %6s %8s %8s %8s %8s  %s\n' unit register copies flops run busiest idle busiest "gate")
problems=0
for group in "${groups[@]}"; do
  lines=$(grep -F "enable duty: $group: " "$log")
  if [ "$(echo "$lines" | grep -c .)" -ne 1 ] || ! [[ $lines =~ $pattern ]]; then
    echo "enable duty: no single line for $group"
    problems=$((problems + 1))
    continue
  fi
  unit=${BASH_REMATCH[1]}
  register=${BASH_REMATCH[2]}
  copies=${BASH_REMATCH[3]}
  flops=${BASH_REMATCH[4]}
  kind=${BASH_REMATCH[5]}
  run_mean=${BASH_REMATCH[6]}
  run_busiest=${BASH_REMATCH[7]}
  idle_mean=${BASH_REMATCH[9]}
  idle_busiest=${BASH_REMATCH[10]}
  rare=$(awk -v share="$run_busiest" 'BEGIN { print (share < 50.0) ? 1 : 0 }')
  if [ "$kind" = "engine gate" ]; then
    verdict="behind an engine gate"
  elif [ "$kind" = "gated" ]; then
    verdict="gated"
  elif [ "$flops" -lt 8 ]; then
    verdict="not gated, under 8 flops"
  elif [ "$rare" -eq 0 ]; then
    verdict="not gated, loads in $run_busiest% of the run"
  else
    verdict="MISSING GATE, $flops flops loading in $run_busiest% of the run"
    problems=$((problems + 1))
  fi
  table+=$'\n'$(printf '%-15s %-24s %6s %6s %7s%% %7s%% %7s%% %7s%%  %s' "$unit" "$register" "$copies" "$flops" \
    "$run_mean" "$run_busiest" "$idle_mean" "$idle_busiest" "$verdict")
done
edges=$(grep -m1 -oE 'of [0-9]+ edges, idle' "$log" | grep -oE '[0-9]+')
idle_edges=$(grep -m1 -oE 'of [0-9]+ edges$' "$log" | grep -oE '[0-9]+')
echo "$table"
echo "enable duty: workload run ($workload), $edges core edges, idle window 400 to 1900 ns with $idle_edges core edges"
[ "$problems" -eq 0 ] || fail "$problems groups missing or ungated (log $log)"

mkdir -p "$(dirname "$result")"
{
  echo "enable-duty on the RTL, workload run ($workload)"
  echo "shares of core edges at which a copy loads: mean over copies and busiest copy"
  echo "whole run $edges core edges, idle window 400 to 1900 ns $idle_edges core edges"
  echo
  echo "$table"
} >"$result"
echo "enable duty: PASS, table written to $result"
