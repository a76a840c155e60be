#!/bin/bash
# Bench runs at other lane counts
#
# BENCH_SIM is the simulator command, given the top module, then the source
# files and plusargs; it builds and runs the bench at once, and tools/ sets
# it. LANES_LIST and RUNS choose the lane counts and the bench runs, RTL_DIR
# and CELL_DIR may point at other sources. The workload run must print its
# lane count and keep the frame time within 11,700 cycles scaled by 8 / LANES.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
lanes_list=${LANES_LIST:-"4 6 9 10"}
runs=${RUNS:-"workload corner_neg random_stalls framing maps resets apb"}
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/lanes}
frame_limit=11700
passed=0
failed=0

if [ -z "${BENCH_SIM:-}" ]; then
  echo "lanes: BENCH_SIM is not set"
  echo "0 passed, 1 failed"
  exit 1
fi

# Verdict of one run: the bench's last verdict line
verdict() {
  grep "^BENCH \(PASS\|FAIL\)" "$1" | tail -1
}

mkdir -p "$out"
for lanes in $lanes_list; do
  # Write a top that sets the lane count
  top="descan_resampler_lanes${lanes}_top"
  cat > "$out/$top.sv" <<EOF
\`timescale 1ns/1ps

module $top;
  descan_resampler_lanes_tb #(.LANES($lanes)) lanes_tb ();
endmodule
EOF

  for run in $runs; do
    log="$out/${run}_$lanes.log"
    echo "lanes $lanes: $run running"
    start=$(date +%s)
    timeout 1800 $BENCH_SIM "$top" \
      "$cell_dir"/*.v "$rtl_dir"/*.v "$root/model/dsr_model_pkg.sv" "$root/tb/dsr_bench.sv" \
      "$root/tests/lanes/descan_resampler_lanes_tb.sv" "$out/$top.sv" \
      +test=$run +period_ns=0.7407 > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(verdict "$log")
    problem=""
    if [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
      problem="$(grep -m1 "^BENCH ERROR\|^BENCH FAIL" "$log")"
      [ -z "$problem" ] && problem="exit $status, last line: $(grep -v "^\s*$" "$log" | tail -1)"
    fi

    # Throughput of the workload run
    if [ -z "$problem" ] && [ "$run" = workload ]; then
      shown=$(awk '/^FIGURE lanes/ {print $3}' "$log")
      cycles=$(awk '/^FIGURE frame_cycles/ {print $3}' "$log")
      if [ "$shown" != "$lanes" ]; then
        problem="FIGURE lanes is '$shown'"
      elif [ -z "$cycles" ] || [ $((cycles * lanes)) -gt $((frame_limit * 8)) ]; then
        problem="frame_cycles '$cycles' over $((frame_limit * 8 / lanes))"
      else
        echo "lanes $lanes: workload frame_cycles $cycles, limit $((frame_limit * 8 / lanes))"
      fi
    fi

    if [ -z "$problem" ]; then
      echo "lanes $lanes: $run passed in $seconds s"
      passed=$((passed + 1))
    else
      echo "lanes $lanes: $run FAILED in $seconds s: $problem"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
