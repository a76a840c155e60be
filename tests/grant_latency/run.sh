#!/bin/bash
# Grant to output register cycles
#
# Runs the bench's two throughput corners, whose output is always ready, with
# grant_latency_check.sv bound into the block. Each beat that the output
# register loads must arrive exactly 10 clk edges after the grant cycle of the
# group that completed it. BENCH_SIM is the simulator command, given the top
# module, then the sources and plusargs; tools/ sets it. LANES_LIST and RUNS
# choose lane counts and bench runs, RTL_DIR other RTL, RTL_FILES a list of
# RTL files in its place (such as a release's kept copies), OUT_DIR another
# build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/grant_latency
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/grant_latency}
lanes_list=${LANES_LIST:-6}
runs=${RUNS:-"workload corner_neg"}
passed=0
failed=0

give_up() {
  echo "grant_latency: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Check the tools and inputs
[ -n "${BENCH_SIM:-}" ] || give_up "BENCH_SIM is not set"
for tool in grep timeout ${BENCH_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl_files <<< "$RTL_FILES"
  rtl_text="RTL files $RTL_FILES"
else
  rtl_files=("$rtl_dir"/*.v)
  rtl_text="RTL in $rtl_dir"
fi
for file in "${rtl_files[@]}"; do
  [ -r "$file" ] || give_up "missing $file"
done
for name in fetch_sched.v out_buffer.v descan_resampler.v; do
  printf '%s\n' "${rtl_files[@]}" | grep -q "/$name\$\|^$name\$" || give_up "no $name among the RTL files"
done
mkdir -p "$out" || give_up "cannot make $out"
echo "grant_latency: $rtl_text, lanes $lanes_list, runs $runs"

for lanes in $lanes_list; do
  # Write a top that sets the lane count
  top="grant_latency_lanes${lanes}_top"
  cat > "$out/$top.sv" <<EOF
\`timescale 1ns/1ps

module $top;
  descan_resampler_lanes_tb #(.LANES($lanes)) lanes_tb ();
endmodule
EOF

  for run in $runs; do
    log=$out/${run}_$lanes.log
    echo "grant_latency: lanes $lanes, $run running, log in $log"
    start=$(date +%s)
    timeout 1200 $BENCH_SIM "$top" "$cell_dir"/*.v "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" \
      "$root/tb/dsr_bench.sv" "$root/tests/lanes/descan_resampler_lanes_tb.sv" "$out/$top.sv" \
      "$here/grant_latency_check.sv" +test=$run +period_ns=0.7407 > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "^GRANT LATENCY( MISS|:)" "$log" | head -14 | sed 's/^GRANT LATENCY:* */grant_latency:   /'
    verdict=$(grep -E "^GRANT LATENCY (PASS|FAIL)" "$log" | tail -1)
    bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "GRANT LATENCY PASS" ] && [ "$bench" = "BENCH PASS" ]; then
      echo "grant_latency: lanes $lanes, $run passed in $seconds s"
      passed=$((passed + 1))
    else
      echo "grant_latency: lanes $lanes, $run FAILED in $seconds s (exit $status, ${verdict:-no verdict}, ${bench:-no bench verdict})"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
