#!/usr/bin/env bash
# check_frozen_bad.sh HASH_FILE FILE OUT_DIR
# The frozen check once on a spoilt copy, where it must fail: a DEF with one
# placement moved by a database unit, or a netlist with one cell sized up.
set -euo pipefail
hash_file=$1
def=$2
out=$3
here=$(dirname "$0")

mkdir -p "$out"
test -f "$def" || { echo "frozen bad case: FAIL, $def is missing"; exit 1; }
python3 - "$def" "$out/spoilt.${def##*.}" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
if sys.argv[1].endswith(".def"):
    match = re.search(r"(\+ PLACED \( )(\d+)( \d+ \))", text)
    if not match:
        sys.exit("frozen bad case: no placed component in the DEF")
    spoilt = text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
else:
    match = re.search(r"\bsg13g2_buf_1\b", text)
    if not match:
        sys.exit("frozen bad case: no sg13g2_buf_1 in the netlist")
    spoilt = text[:match.start()] + "sg13g2_buf_2" + text[match.end():]
open(sys.argv[2], "w").write(spoilt)
PY

if "$here/check_frozen.sh" "$hash_file" "$out/spoilt.${def##*.}" > "$out/spoilt.log" 2>&1; then
  cat "$out/spoilt.log"
  echo "frozen bad case: FAIL, a spoilt copy passed the check"
  exit 1
fi
cat "$out/spoilt.log"
echo "frozen bad case: PASS, the check failed on a spoilt copy"
