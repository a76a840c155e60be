#!/bin/bash
# Release 3.0's sources, which the counter reply test must catch
#
# The case released_sources runs run.sh on the files that RELEASED_RTL_FILES
# lists. Release 3.0 forces the counter snapshot's gate open in reset, so the
# reply word changes in the first cycles of rst_n while the pclk side may be
# loading it, and some reads must load prdata less than one clk period after
# it changed. The case passes only when the run fails that way. CASES names
# some of the cases. BENCH_SIM is passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/reply_hold/selftest}
passed=0
failed=0

[ -n "${BENCH_SIM:-}" ] || { echo "reply_hold_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }

name=released_sources
if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if [ -z "${RELEASED_RTL_FILES:-}" ]; then
    echo "reply_hold_selftest: $name FAILED, RELEASED_RTL_FILES is not set"
    failed=$((failed + 1))
  else
    kept=$(printf '%s\n' $RELEASED_RTL_FILES | grep -c release_3_0)
    echo "reply_hold_selftest: $name on $kept kept copies of release 3.0"
    RTL_FILES=$RELEASED_RTL_FILES OUT_DIR=$case_dir "$root/tests/reply_hold/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    summary=$(grep -h "^reply_hold: [0-9]* reads: " "$case_dir/sweep.log" 2> /dev/null)
    early=$(echo "$summary" | sed -n 's/.*; \([0-9]*\) loaded prdata less than a clk period.*/\1/p')
    if [ $status -ne 0 ] && [ "$kept" -gt 0 ] && [ "${early:-0}" -gt 0 ]; then
      echo "reply_hold_selftest: $name caught: ${summary#reply_hold: }"
      passed=$((passed + 1))
    else
      echo "reply_hold_selftest: $name FAILED, not caught (exit $status, $kept kept copies, ${early:-no} early loads), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
