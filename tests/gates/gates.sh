#!/bin/bash
# Usage: tests/gates/gates.sh [RTL_DIR [WORK_DIR [SHARES_FILE [SOURCE_DIR [DESIGN]]]]]
# The engines' closed-gate shares of the workload run are written to SHARES_FILE, and those
# of the other gates to WORK_DIR/load_gate_shares.txt, only when every run passes.
# SOURCE_DIR holds the design description DESIGN (default design.json) whose bench runs,
# and the bench files it names (default: the repository).
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/gates}
shares=${3:-$work/gate_shares.txt}
source_dir=${4:-$root}
design=${5:-design.json}
jobs=4

fail() {
  echo "gates: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -f "$shares" "$work/load_gate_shares.txt"
[ -s "$rtl/ssu.sv" ] || fail "missing RTL $rtl/ssu.sv"
rtl=$(cd "$rtl" && pwd)
[ -s "$source_dir/$design" ] || fail "missing $source_dir/$design"
source_dir=$(cd "$source_dir" && pwd)
mkdir -p "$work"
rm -f "$work"/files.f "$work"/ssu_gate_bind.sv "$work"/run_*.log "$work"/run_*.status

# BIND
engines=$(sed -nE 's/^ *parameter int NUM_ENGINES = ([0-9]+).*/\1/p' "$rtl/ssu.sv")
[ -n "$engines" ] || fail "no NUM_ENGINES default in $rtl/ssu.sv"
enables=$(for ((e = engines - 1; e >= 0; e--)); do printf 'g_engine[%d].u_clk_gate.enable' "$e"; [ "$e" -gt 0 ] && printf ', '; done)
cat >"$work/ssu_gate_bind.sv" <<BIND
bind ssu ssu_gate_monitor #(.ENGINES(NUM_ENGINES)) u_gate_monitor (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .push      (req_valid),
  .pop       (queue_pop),
  .enable    ({$enables})
);
BIND

# FILE LIST
# The design's files taken from RTL_DIR, then the bench, the monitor and the bind
source "$root/tests/gates/bench_files.sh"
write_bench_files "$rtl" "$source_dir" "$design" "$work/files.f" \
  "$root/tests/gates/ssu_gate_monitor.sv" \
  "$work/ssu_gate_bind.sv" \
  "$root/tests/gates/ssu_gate_load_pkg.sv" \
  "$root/tests/gates/ssu_gate_probe.sv" \
  "$root/tests/gates/ssu_gate_rule.sv" \
  "$root/tests/gates/ssu_gate_load_monitor.sv" \
  "$root/tests/gates/ssu_gate_load_bind.sv"

# SIMULATIONS
# Every run of the bench, as the design description lists them
mapfile -t runs < <(design_list "$source_dir/$design" bench plusargs)
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in $design"
for index in "${!runs[@]}"; do
  (
    status=0
    # shellcheck disable=SC2086
    "$root/tools/sim_rtl.sh" "$work/files.f" ssu_tb "$work/run_$index.log" ${runs[$index]} || status=$?
    echo "$status" >"$work/run_$index.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# RESULTS
# A run passes with a clean simulator exit, the bench's pass, both monitors' passes and
# a share line for every engine.
passed=0
failed=0
for index in "${!runs[@]}"; do
  log=$work/run_$index.log
  test_name=$(echo "${runs[$index]}" | sed -nE 's/.*\+test=([^ ]+).*/\1/p')
  exit_status=$(cat "$work/run_$index.status" 2>/dev/null || echo none)
  results=$(grep -cE '^GATES (PASS|FAIL)$' "$log")
  load_results=$(grep -cE '^LOADS (PASS|FAIL)$' "$log")
  lines=$(grep -cE "^$test_name: engine [0-9]+ gate closed [0-9.]+% of [0-9]+ core cycles$" "$log")
  problem=""
  if [ "$exit_status" != 0 ]; then
    problem="simulator exit $exit_status"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    problem="no BENCH PASS"
  elif [ "$results" -ne 1 ] || ! grep -q '^GATES PASS$' "$log"; then
    problem="no GATES PASS"
  elif [ "$load_results" -ne 1 ] || ! grep -q '^LOADS PASS$' "$log"; then
    problem="no LOADS PASS"
  elif [ "$lines" -ne "$engines" ]; then
    problem="$lines share lines for $engines engines"
  fi
  summary=$(grep -E '^gate check: [0-9]+ core cycles' "$log" | sed 's/^gate check: //')
  load_summary=$(grep -E '^gate loads: [0-9]+ core cycles' "$log" | sed 's/^gate loads: [0-9]* core cycles, //')
  summary="$summary${load_summary:+, $load_summary}"
  if [ -z "$problem" ]; then
    echo "gates: ${runs[$index]}: PASS, $summary"
    passed=$((passed + 1))
  else
    echo "gates: ${runs[$index]}: FAIL, $problem${summary:+, $summary} (log $log)"
    grep -E 'gate check: |BENCH FAIL' "$log" | grep -vE '^gate check: [0-9]+ core cycles' | head -3 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

# SHARES
workload=""
for index in "${!runs[@]}"; do
  case " ${runs[$index]} " in
    *" +test=workload "*) workload=$work/run_$index.log ;;
  esac
done
share_lines=$(grep -E '^workload: engine [0-9]+ gate closed' "${workload:-/dev/null}")
load_lines=$(grep -E '^workload: gate \S+ closed [0-9.]+% of [0-9]+ core cycles$' "${workload:-/dev/null}")
[ -n "$share_lines" ] && echo "$share_lines"
grep -E '^workload: group ' "${workload:-/dev/null}"
if [ -z "$workload" ] || [ "$(echo "$share_lines" | grep -c .)" -ne "$engines" ]; then
  echo "gates: FAIL, no workload run with a share line for each engine"
  failed=$((failed + 1))
elif [ -z "$load_lines" ]; then
  echo "gates: FAIL, no workload run with a share line for the other gates"
  failed=$((failed + 1))
elif [ "$failed" -eq 0 ]; then
  mkdir -p "$(dirname "$shares")"
  echo "$share_lines" >"$shares"
  echo "$load_lines" >"$work/load_gate_shares.txt"
  echo "gates: shares written to $shares and $work/load_gate_shares.txt"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
