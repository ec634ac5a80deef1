#!/usr/bin/env bash
# usage: tests/cases/expect_fail.sh PATTERN COMMAND...
# Passes when the command exits non-zero, ends on FAIL and prints a line
# that matches PATTERN, so that a check on a bad input fails for its reason
# and not because it could not run.
set -uo pipefail
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 15
if [ $status -eq 0 ]; then
  echo "expect_fail: '$*' passed"
  exit 1
fi
if [ "$(echo "$output" | tail -n 1)" != FAIL ]; then
  echo "expect_fail: '$*' did not end on FAIL"
  exit 1
fi
if ! echo "$output" | grep -Eq "$pattern"; then
  echo "expect_fail: '$*' printed no line matching '$pattern'"
  exit 1
fi
echo "expect_fail: failed as expected"
