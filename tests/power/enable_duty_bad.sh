#!/bin/bash
# Usage: tests/power/enable_duty_bad.sh [WORK_DIR]
# Passes only if the enable-duty check fails on a bind with a broken enable name,
# on one that leaves a group out and on one that watches the ungated clock in
# place of the result queue's gated clocks, and writes no table for any of them.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/power/enable_duty_bad}
bind_file=$root/tests/power/ssu_enable_bind.sv
rm -rf "$work"
mkdir -p "$work"

# BAD BINDS
sed 's/(u_packer\.load)/(u_packer.load_broken)/' "$bind_file" >"$work/broken_name.sv"
sed 's/(u_packer\.queue_clk)/({12{clk_core}})/' "$bind_file" >"$work/wrong_clock.sv"
python3 - "$bind_file" "$work/missing_group.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
binds = re.findall(r"bind ssu .*?\);\n", text, re.S)
kept = [b for b in binds if '"output_data_q"' not in b]
open(sys.argv[2], "w").write("\n".join(kept))
PY

caught=0
for case in broken_name missing_group wrong_clock; do
  if cmp -s "$bind_file" "$work/$case.sv"; then
    echo "enable duty, $case: FAIL, the bind was not changed"
    continue
  fi
  status=0
  "$root/tests/power/enable_duty.sh" "$root/rtl" "$work/$case" "$work/$case.txt" "$work/$case.sv" >"$work/$case.log" 2>&1 || status=$?
  tail -1 "$work/$case.log" | sed "s/^/  $case: /"
  if [ "$status" -ne 0 ] && [ ! -e "$work/$case.txt" ] && grep -q '^enable duty: FAIL' "$work/$case.log"; then
    echo "enable duty, $case: failed as expected"
    caught=$((caught + 1))
  else
    echo "enable duty, $case: FAIL, not caught (check exit $status)"
  fi
done
[ "$caught" -eq 3 ] || { echo "enable duty bad cases: FAIL, $caught of 3 caught"; exit 1; }
echo "enable duty bad cases: PASS, 3 of 3 caught"
