#!/usr/bin/env bash
# check_frozen_bad.sh HASH_FILE DEF OUT_DIR
# The frozen check once on a copy of the DEF with one placement moved by a
# database unit, where it must fail.
set -euo pipefail
hash_file=$1
def=$2
out=$3
here=$(dirname "$0")

mkdir -p "$out"
test -f "$def" || { echo "frozen bad case: FAIL, $def is missing"; exit 1; }
python3 - "$def" "$out/moved.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"(\+ PLACED \( )(\d+)( \d+ \))", text)
if not match:
    sys.exit("frozen bad case: no placed component in the DEF")
moved = text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
open(sys.argv[2], "w").write(moved)
PY

if "$here/check_frozen.sh" "$hash_file" "$out/moved.def" > "$out/moved.log" 2>&1; then
  cat "$out/moved.log"
  echo "frozen bad case: FAIL, a moved cell passed the check"
  exit 1
fi
cat "$out/moved.log"
echo "frozen bad case: PASS, the check failed on a moved cell"
