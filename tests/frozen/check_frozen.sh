#!/usr/bin/env bash
# check_frozen.sh HASH_FILE FILE
# The file must have the sha256 of the first line of HASH_FILE, whose rest names
# the released file that it froze.
set -euo pipefail
hash_file=$1
def=$2

expected=$(awk 'NF { print $1; exit }' "$hash_file")
frozen=$(awk 'NF { $1 = ""; sub(/^ +/, ""); print; exit }' "$hash_file")
if [[ ! "$expected" =~ ^[0-9a-f]{64}$ ]]; then
  echo "frozen: FAIL, no sha256 in $hash_file"
  exit 1
fi
if [ ! -f "$def" ]; then
  echo "frozen: FAIL, $def is missing"
  exit 1
fi

actual=$(sha256sum "$def" | awk '{ print $1 }')
if [ "$actual" != "$expected" ]; then
  echo "frozen: FAIL, $def has sha256 $actual, the $frozen has $expected"
  exit 1
fi
echo "frozen: PASS, $def equals the $frozen ($expected)"
