#!/bin/bash
# Slot claims of the row writer in every run of the sign-off bench
#
# BENCH_SIM is the simulator command, given the top module, then the source
# files and plusargs; tools/ sets it. The runs are those of design.json unless
# RUNS names some (as in "framing random_stalls+seed=1"). RTL_DIR and CELL_DIR
# may point at other sources.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/slot_claims}
passed=0
failed=0

if [ -z "${BENCH_SIM:-}" ]; then
  echo "slot_claims: BENCH_SIM is not set"
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the runs from the bench's own list, spaces inside a run turned into +
if [ -n "${RUNS:-}" ]; then
  runs=$RUNS
else
  runs=$(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run.lstrip("+").replace(" +", "+"))' "$root/design.json") || {
    echo "slot_claims: no bench runs in design.json"
    echo "0 passed, 1 failed"
    exit 1
  }
fi
mkdir -p "$out"

for run in $runs; do
  name=${run//+/_}
  name=${name//=/-}
  log="$out/$name.log"
  plusargs=$(echo "+$run" | sed 's/+/ +/g')
  echo "slot_claims: $run running"
  start=$(date +%s)
  timeout 1800 $BENCH_SIM descan_resampler_tb \
    "$cell_dir"/*.v "$rtl_dir"/*.v "$root/model/dsr_model_pkg.sv" "$root/tb/dsr_bench.sv" \
    "$root/tb/descan_resampler_tb.sv" "$root/tests/slot_claims/slot_claim_check.sv" \
    $plusargs +period_ns=0.7407 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -m3 "slot claim:" "$log"
  summary=$(grep "^SLOT CLAIMS" "$log" | tail -1)
  verdict=$(grep "^BENCH \(PASS\|FAIL\)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && echo "$summary" | grep -q " 0 misses$" \
     && ! echo "$summary" | grep -q " 0 claims"; then
    echo "slot_claims: $run passed in $seconds s ($summary)"
    passed=$((passed + 1))
  else
    echo "slot_claims: $run FAILED in $seconds s (exit $status, ${verdict:-no verdict}, ${summary:-no summary}), log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
