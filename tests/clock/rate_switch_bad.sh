#!/bin/bash
# Usage: tests/clock/rate_switch_bad.sh [NETLIST [WORK_DIR]]
# Passes only if the rate switch check fails its phase bar on two copies of the
# netlist: one with a broken clock mux, and one in which a flop behind a clock gate's
# root buffer is clocked through a slow cell.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/${SSU_LEVEL:-ssu}/synth/ssu.synth.v}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/rate_switch_bad}
mkdir -p "$work"
passed=0
failed=0

# BROKEN MUX
if python3 "$root/tests/clock/break_mux.py" "$netlist" "$work/broken.v"; then
  status=0
  "$root/tests/clock/rate_switch.sh" "$work/broken.v" "$work/run" >"$work/check.log" 2>&1 || status=$?
  grep -E '^run [0-9]+: (ERROR|CHECK .*FAIL)' "$work/check.log" | head -12
  grep -E '^run [0-9]+: CHECK .*FAIL' "$work/check.log"
  grep -E '^(PROBE scan mux output|FIGURE|SHORTEST|[0-9]+ passed)' "$work/check.log"
  if [ "$status" -ne 0 ] && grep -qE '^PROBE scan mux output .* bar [0-9.]+ ns FAIL' "$work/check.log"; then
    echo "rate switch on a broken mux: failed as expected, the scan mux output fails the bar"
    passed=$((passed + 1))
  else
    echo "rate switch on a broken mux: FAIL, the broken mux was not caught (check exit $status)"
    failed=$((failed + 1))
  fi
else
  echo "rate switch on a broken mux: FAIL, no broken netlist"
  failed=$((failed + 1))
fi

# SLOW GATED FLOP
# The slow cell must hang on the net that the probe session takes as the gate's
# output, the slowed flop must be the probe of its kind, and its high phase must
# fail the bar.
if python3 "$root/tests/clock/slow_gated_flop.py" "$netlist" "$work/slowed.v" >"$work/slowed.txt"; then
  cat "$work/slowed.txt"
  flop=$(sed -n 's/^flop slowed: \(\S*\) .*/\1/p' "$work/slowed.txt")
  stage_root=$(sed -n 's/^flop slowed: .* behind \(\S*\)$/\1/p' "$work/slowed.txt")
  status=0
  "$root/tests/clock/rate_switch.sh" "$work/slowed.v" "$work/run_slowed" >"$work/check_slowed.log" 2>&1 || status=$?
  grep -E '^(PROBES: probe|PROBE |FIGURE|SHORTEST|[0-9]+ passed)' "$work/check_slowed.log"
  short=$(grep -cF " $flop/CLK high phase of " "$work/check_slowed.log")
  probed=$(grep '^PROBES: probe for' "$work/check_slowed.log" | grep -cF ": $flop/CLK behind ")
  behind_root=$(grep '^PROBES: probe for' "$work/check_slowed.log" | grep -F ": $flop/CLK behind " \
    | grep -cF " from $stage_root/")
  failing=$(grep '^PROBE ' "$work/check_slowed.log" | grep -F " $flop/CLK behind " | grep -cE ' bar [0-9.]+ ns FAIL')
  if [ "$status" -ne 0 ] && [ -n "$stage_root" ] && [ "$short" -gt 0 ] && [ "$probed" -eq 1 ] && [ "$behind_root" -eq 1 ] \
    && [ "$failing" -eq 1 ]; then
    echo "rate switch with a slowed gated flop: failed as expected, $short short high phases at $flop/CLK"
    passed=$((passed + 1))
  else
    echo "rate switch with a slowed gated flop: FAIL, not caught at $flop/CLK behind $stage_root (check exit $status,\
 $short short phases, probed $probed, behind the root $behind_root, failing the bar $failing)"
    failed=$((failed + 1))
  fi
else
  echo "rate switch with a slowed gated flop: FAIL, no slowed netlist"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
