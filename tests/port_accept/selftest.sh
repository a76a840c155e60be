#!/bin/bash
# Faults that the port acceptance test must catch
#
# The case released_sources runs run.sh on the files that RELEASED_RTL_FILES
# lists. Release 3.0's port keeps an SOF beat in its queue while the next
# frame's place is taken and decides on it, and reads its map, only at the
# head of the queue, so cases a to e must fail there in their own way: C lost
# (a, c), C added (b), C computed with the rewritten nodes (d), and C or D
# computed with rejected nodes, seen as STATUS.MAP_REJECTED (e). Case f
# passes on release 3.0's sources, so it is left out there.
#
# The case pending_bit9 plants a fault for case f in a copy of the RTL: the
# interpolator's second request place stores bit 9 of the scan index as 1.
# Case f must then give C and D scan indices 5769 and aa96 in m_axis_tuser,
# and STATUS.MAP_REJECTED from their maps.
#
# A case passes only when every run fails that way. CASES names some of the
# cases. BENCH_SIM and LANES_LIST are passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/port_accept/selftest}
lanes_list=${LANES_LIST:-6}
passed=0
failed=0

[ -n "${BENCH_SIM:-}" ] || { echo "port_accept_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }

# Miss that each case must show on release 3.0's sources
declare -A misses=(
  [a]="frames out A B G, accepted A B C G"
  [b]="frames out A B C G, accepted A B G"
  [c]="frames out A B G, accepted A B C G"
  [d]="frame C: 8192 beats out, [1-9][0-9]* wrong"
  [e]="STATUS.MAP_REJECTED set"
)

name=released_sources
if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if [ -z "${RELEASED_RTL_FILES:-}" ]; then
    echo "port_accept_selftest: $name FAILED, RELEASED_RTL_FILES is not set"
    failed=$((failed + 1))
  else
    kept=$(printf '%s\n' $RELEASED_RTL_FILES | grep -c release_3_0)
    echo "port_accept_selftest: $name on $kept kept copies of release 3.0, lanes $lanes_list"
    RTL_FILES=$RELEASED_RTL_FILES LANES_LIST="$lanes_list" OUT_DIR=$case_dir CASES="a b c d e" \
      "$root/tests/port_accept/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    missed=""
    for lanes in $lanes_list; do
      for test_case in a b c d e; do
        caught=$(grep -m1 "^PORT ACCEPT ERROR .*${misses[$test_case]}" "$case_dir/case_${test_case}_$lanes.log" 2> /dev/null)
        if [ -n "$caught" ] && grep -q "^PORT ACCEPT FAIL" "$case_dir/case_${test_case}_$lanes.log"; then
          echo "port_accept_selftest: $name, lanes $lanes, case $test_case caught: ${caught#PORT ACCEPT ERROR }"
        else
          missed="$missed $test_case/$lanes"
        fi
      done
    done
    if [ $status -ne 0 ] && [ "$kept" -gt 0 ] && [ -z "$missed" ]; then
      passed=$((passed + 1))
    else
      echo "port_accept_selftest: $name FAILED, not caught (exit $status, $kept kept copies, missed case/lanes${missed:- none}), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

# Plant the fault of case f in a copy of the RTL and run case f on it
name=pending_bit9
if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir/rtl"
  cp "$root"/rtl/*.v "$case_dir/rtl/"
  original=$root/rtl/coef_interp.v
  if ! command -v perl > /dev/null; then
    echo "port_accept_selftest: $name FAILED, perl is not installed"
    failed=$((failed + 1))
  elif ! perl -0pe 's/(\n\s*)pending_index1 <= map_request_index;/$1pending_index1 <= map_request_index | 16\x27h0200;/ or die "no load of pending_index1\n"' \
         "$original" > "$case_dir/rtl/coef_interp.v" 2> "$case_dir/plant.txt"; then
    echo "port_accept_selftest: $name FAILED, the fault could not be planted: $(head -1 "$case_dir/plant.txt")"
    failed=$((failed + 1))
  else
    echo "port_accept_selftest: $name planted in coef_interp.v, lanes $lanes_list"
    diff "$original" "$case_dir/rtl/coef_interp.v" | grep "^>" | sed 's/^>\s*/  /'
    RTL_FILES= RTL_DIR=$case_dir/rtl LANES_LIST="$lanes_list" OUT_DIR=$case_dir CASES=f \
      "$root/tests/port_accept/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    missed=""
    for lanes in $lanes_list; do
      log=$case_dir/case_f_$lanes.log
      for miss in "frames out A B scan 5769 scan aa96, accepted A B C D" "STATUS.MAP_REJECTED set"; do
        caught=$(grep -m1 "^PORT ACCEPT ERROR .*$miss" "$log" 2> /dev/null)
        if [ -n "$caught" ] && grep -q "^PORT ACCEPT FAIL" "$log"; then
          echo "port_accept_selftest: $name, lanes $lanes caught: ${caught#PORT ACCEPT ERROR }"
        else
          missed="$missed $lanes"
        fi
      done
    done
    if [ $status -ne 0 ] && [ -z "$missed" ]; then
      passed=$((passed + 1))
    else
      echo "port_accept_selftest: $name FAILED, not caught (exit $status, missed at lanes${missed:- none}), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
