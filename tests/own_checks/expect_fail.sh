# sourced by the own-check scripts, which set work and failed
# expect_fail NAME PATTERN COMMAND...: the command must exit 1 and print PATTERN
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "seen to fail: $name (exit $status, \"$(grep -m1 -- "$pattern" "$work/$name.log")\")"
  else
    echo "NOT SEEN TO FAIL: $name (exit $status, log $work/$name.log)"
    failed=$((failed + 1))
  fi
}
