#!/bin/bash
# Faults that the conflict split test must catch
#
# The case released_sources runs the test on release 3.0's sources, which
# RELEASED_RTL_FILES lists, at nine and ten lanes. They count conflicts over
# whole groups, so the shifted frame must miss at both lane counts. The case
# lane_truncation truncates every lane's result instead of rounding it, at
# nine lanes, and the output pixel check must catch it. A case passes only when the test
# fails in the expected way. CASES names some of the cases. BENCH_SIM is
# passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/conflict_split/selftest}
passed=0
failed=0

[ -n "${BENCH_SIM:-}" ] || { echo "conflict_split_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }
command -v perl > /dev/null || { echo "conflict_split_selftest: perl is not installed"; echo "0 passed, 1 failed"; exit 1; }

selected() {
  [ -z "${CASES:-}" ] || [[ " $CASES " == *" $1 "* ]]
}

# Run on release 3.0's sources, which must miss on the shifted frame
name=released_sources
if selected $name; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if [ -z "${RELEASED_RTL_FILES:-}" ]; then
    echo "conflict_split_selftest: $name FAILED, RELEASED_RTL_FILES is not set"
    failed=$((failed + 1))
  else
    kept=$(printf '%s\n' $RELEASED_RTL_FILES | grep -c release_3_0)
    echo "conflict_split_selftest: $name on $kept kept copies of release 3.0"
    RTL_FILES=$RELEASED_RTL_FILES LANES_LIST="9 10" OUT_DIR=$case_dir \
      "$root/tests/conflict_split/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    missed=""
    for lanes in 9 10; do
      caught=$(grep -m1 "^CONFLICT SPLIT MISS: lanes $lanes, frame shifted" "$case_dir/frames_$lanes.log" 2> /dev/null)
      if [ -n "$caught" ]; then
        echo "conflict_split_selftest: $name caught: ${caught#CONFLICT SPLIT MISS: }"
      else
        missed="$missed $lanes"
      fi
    done
    if [ $status -ne 0 ] && [ "$kept" -gt 0 ] && [ -z "$missed" ]; then
      passed=$((passed + 1))
    else
      echo "conflict_split_selftest: $name FAILED, not caught (exit $status, $kept kept copies, no miss at lanes${missed:- none}), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

# Truncate every lane's result, which the pixel check must catch
name=lane_truncation
if selected $name; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir/rtl"
  cp "$root"/rtl/*.v "$case_dir/rtl/"
  if perl -0pe 's/\+ 32\x27d32768;/+ 32\x27d0;/ or die "no rounding constant\n"' \
       "$root/rtl/bilinear_lane.v" > "$case_dir/rtl/bilinear_lane.v" 2> "$case_dir/plant.txt"; then
    echo "conflict_split_selftest: $name planted in bilinear_lane.v"
    RTL_DIR=$case_dir/rtl LANES_LIST=9 OUT_DIR=$case_dir "$root/tests/conflict_split/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    caught=$(grep -m1 "^CONFLICT SPLIT ERROR .*beats wrong" "$case_dir/frames_9.log" 2> /dev/null)
    if [ $status -ne 0 ] && [ -n "$caught" ]; then
      echo "conflict_split_selftest: $name caught: ${caught#CONFLICT SPLIT ERROR }"
      passed=$((passed + 1))
    else
      echo "conflict_split_selftest: $name FAILED, not caught (exit $status), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  else
    echo "conflict_split_selftest: $name FAILED, the fault could not be planted: $(head -1 "$case_dir/plant.txt")"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
