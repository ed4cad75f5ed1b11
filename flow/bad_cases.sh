# BAD CASES
# Sourced by the *_bad.sh scripts once they have set check (the name in their messages)
# and work (the folder of the logs).
passed=0
failed=0

# Runs one case. An empty message means the command must pass, any other that it
# must fail with that message.
run_case() {
  local name=$1 message=$2 status=0
  shift 2
  "$@" >"$work/$name.log" 2>&1 || status=$?
  local last
  last=$(tail -1 "$work/$name.log")
  if [ -z "$message" ] && [ "$status" -eq 0 ]; then
    echo "$check: $name passes as it must"
    passed=$((passed + 1))
  elif [ -z "$message" ]; then
    echo "$check: $name fails where it must pass: $last"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "$check: $name passed where it must fail"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "$check: $name fails as it must: $last"
    passed=$((passed + 1))
  else
    echo "$check: $name fails for another reason: $last"
    failed=$((failed + 1))
  fi
}

finish_cases() {
  echo "$check: $passed passed, $failed failed"
  test "$failed" -eq 0
}
