#!/bin/bash
# Release 3.0's sources, which the STATUS test must catch
#
# The case released_sources runs run.sh on the files that RELEASED_RTL_FILES
# lists. Release 3.0's register file clears the synchronizers of the sticky
# bits and of CLK_RESET with presetn, so a STATUS read that ends within
# about 22 ns of presetn rising returns 0: input sticky must miss 0x012 and
# input clk_reset must miss 0x100. A case passes only when both inputs fail
# that way. CASES names some of the cases. BENCH_SIM is passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/status_presetn/selftest}
passed=0
failed=0

[ -n "${BENCH_SIM:-}" ] || { echo "status_presetn_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }

name=released_sources
if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if [ -z "${RELEASED_RTL_FILES:-}" ]; then
    echo "status_presetn_selftest: $name FAILED, RELEASED_RTL_FILES is not set"
    failed=$((failed + 1))
  else
    kept=$(printf '%s\n' $RELEASED_RTL_FILES | grep -c release_3_0)
    echo "status_presetn_selftest: $name on $kept kept copies of release 3.0"
    RTL_FILES=$RELEASED_RTL_FILES OUT_DIR=$case_dir "$root/tests/status_presetn/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    missed=""
    for entry in "sticky:expected 00000012" "clk_reset:expected 00000100"; do
      input=${entry%%:*}
      caught=$(grep -m1 "^STATUS PRESETN ERROR .*STATUS read .*${entry#*:}" "$case_dir/input_$input.log" 2> /dev/null)
      wrong=$(grep -h "^status_presetn: input $input: " "$case_dir/input_$input.log" 2> /dev/null)
      if [ -n "$caught" ]; then
        echo "status_presetn_selftest: $name, input $input caught: ${wrong#status_presetn: input $input: }; first: ${caught#STATUS PRESETN ERROR }"
      else
        missed="$missed $input"
      fi
    done
    if [ $status -ne 0 ] && [ "$kept" -gt 0 ] && [ -z "$missed" ]; then
      passed=$((passed + 1))
    else
      echo "status_presetn_selftest: $name FAILED, not caught (exit $status, $kept kept copies, missed inputs${missed:- none}), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
