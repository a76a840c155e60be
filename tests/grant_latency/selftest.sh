#!/bin/bash
# Planted faults of the grant latency check
#
# Each lane case copies the RTL into the build folder, adds or removes one
# register stage in every bilinear lane and runs the check on the workload run.
# The case released_sources runs it on release 3.0's sources, which
# RELEASED_RTL_FILES lists, at nine and ten lanes, where a group can complete
# two beats in one cycle. A case passes only when the check fails with a beat
# that reached the output register 11 (or 9) cycles after its grant. CASES
# names some of the cases. BENCH_SIM and LANES_LIST are passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/grant_latency/selftest}
passed=0
failed=0

# Case, Perl substitutions in bilinear_lane.v (each must land), expected miss
cases=(
  'lane_stage_added#
    s/(\n\s*reg\s+vertical_valid;)/$1\n    reg         late_valid;\n    reg  [15:0] late_result;/ or die "no valid declaration\n";
    s/(\n(\s*)result_valid <= 1.b0;)/\n$2late_valid <= 1\x27b0;$1/ or die "no valid reset\n";
    s/(\s*)result_valid <= vertical_valid;/$1late_valid <= vertical_valid;$1result_valid <= late_valid;/ or die "no valid stage\n";
    s/(\s*)result <= rounded\[31:16\];(\s*end)/$1late_result <= rounded[31:16];$2\n\n    always \@(posedge clk) begin\n        result <= late_result;\n    end/ or die "no result register\n";
    # 11 cycles after the grant in cycle [0-9]*, over the specified 10'
  'lane_stage_removed#
    s/always \@\(posedge vertical_clk\) begin(\s*vertical_rows <=)/always \@(*) begin$1/ or die "no vertical register\n";
    s/result_valid <= vertical_valid;/result_valid <= horizontal_valid;/ or die "no valid stage\n";
    s/(u_round_gate \(\s*\.clk\s+\(clk\),\s*\.enable\s+)\(vertical_valid\)/$1(horizontal_valid)/ or die "no round gate\n";
    # 9 cycles after the grant in cycle [0-9]*, fewer than the specified 10'
)

[ -n "${BENCH_SIM:-}" ] || { echo "grant_latency_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }
command -v perl > /dev/null || { echo "grant_latency_selftest: perl is not installed"; echo "0 passed, 1 failed"; exit 1; }
original=$root/rtl/bilinear_lane.v

for entry in "${cases[@]}"; do
  IFS='#' read -r -d '' name substitution expected <<< "$entry"
  expected=${expected%$'\n'}
  if [ -n "${CASES:-}" ] && ! [[ " $CASES " == *" $name "* ]]; then
    continue
  fi
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir/rtl"
  cp "$root"/rtl/*.v "$case_dir/rtl/"

  # Plant the fault in a copy, and make sure that every edit landed
  if ! perl -0pe "$substitution" "$original" > "$case_dir/rtl/bilinear_lane.v" 2> "$case_dir/plant.txt"; then
    echo "grant_latency_selftest: $name FAILED, the fault could not be planted: $(head -1 "$case_dir/plant.txt")"
    failed=$((failed + 1))
    continue
  fi
  echo "grant_latency_selftest: $name planted in bilinear_lane.v"
  diff "$original" "$case_dir/rtl/bilinear_lane.v" | grep "^>" | sed 's/^>\s*/  /'

  # Run the check, which must fail with the expected miss
  RTL_DIR=$case_dir/rtl OUT_DIR=$case_dir RUNS=workload "$root/tests/grant_latency/run.sh" > "$case_dir/run.txt" 2>&1
  status=$?
  caught=$(cat "$case_dir"/*.log | grep -m1 "^GRANT LATENCY MISS .*$expected")
  if [ $status -ne 0 ] && [ -n "$caught" ]; then
    echo "grant_latency_selftest: $name caught: ${caught#GRANT LATENCY MISS }"
    passed=$((passed + 1))
  else
    echo "grant_latency_selftest: $name FAILED, not caught (exit $status), output in $case_dir/run.txt"
    failed=$((failed + 1))
  fi
done

# Run the check on release 3.0's sources, which must miss at both lane counts
name=released_sources
if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if [ -z "${RELEASED_RTL_FILES:-}" ]; then
    echo "grant_latency_selftest: $name FAILED, RELEASED_RTL_FILES is not set"
    failed=$((failed + 1))
  else
    echo "grant_latency_selftest: $name on $(printf '%s\n' $RELEASED_RTL_FILES | grep -c release_3_0) kept copies of release 3.0"
    RTL_FILES=$RELEASED_RTL_FILES LANES_LIST="9 10" OUT_DIR=$case_dir RUNS=workload \
      "$root/tests/grant_latency/run.sh" > "$case_dir/run.txt" 2>&1
    status=$?
    missed=""
    for lanes in 9 10; do
      caught=$(grep -m1 "^GRANT LATENCY MISS .*over the specified 10" "$case_dir/workload_$lanes.log" 2> /dev/null)
      if [ -n "$caught" ]; then
        echo "grant_latency_selftest: $name at $lanes lanes caught: ${caught#GRANT LATENCY MISS }"
      else
        missed="$missed $lanes"
      fi
    done
    if [ $status -ne 0 ] && [ -z "$missed" ]; then
      passed=$((passed + 1))
    else
      echo "grant_latency_selftest: $name FAILED, not caught (exit $status, no miss at lanes${missed:- none}), output in $case_dir/run.txt"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
