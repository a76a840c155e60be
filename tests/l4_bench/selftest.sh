#!/bin/bash
# Fault that the row write queue testbench must catch
#
# The case full_queue_pop makes entry 2 of bank column 1's write queue take the
# word on the input instead of entry 3's whenever the queue pops, which loses a
# queued word only when the queue holds four. It is planted in a copy of the
# RTL, and the runs of run.sh must fail on it with an output pixel mismatch in
# every held_rows run. A case passes only when the testbench fails in that way.
# BENCH_SIM is passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/l4_bench/selftest}
passed=0
failed=0

[ -n "${BENCH_SIM:-}" ] || { echo "l4_bench_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }
command -v perl > /dev/null || { echo "l4_bench_selftest: perl is not installed"; echo "0 passed, 1 failed"; exit 1; }

# Plant the fault in a copy of the RTL
name=full_queue_pop
case_dir=$out/$name
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"
cp "$root"/rtl/*.v "$case_dir/rtl/"
if perl -0pe 's/assign here_after_pop = push & \(count == e \+ 1\);/assign here_after_pop = (c == 1 && e == 2) ? 1\x27b1 : push & (count == e + 1);/ or die "no here_after_pop in row_writer.v\n"' \
     "$root/rtl/row_writer.v" > "$case_dir/rtl/row_writer.v" 2> "$case_dir/plant.txt"; then
  echo "l4_bench_selftest: $name planted in row_writer.v"
  RTL_DIR=$case_dir/rtl OUT_DIR=$case_dir "$root/tests/l4_bench/run.sh" > "$case_dir/run.txt" 2>&1
  status=$?
  sed 's/^/l4_bench_selftest:   /' "$case_dir/run.txt" | grep -v "^l4_bench_selftest:   l4_bench:   "
  held=$(grep -c "(+test=held_rows" "$case_dir/run.txt")
  caught=$(grep -c "(+test=held_rows.*) FAILED" "$case_dir/run.txt")
  mismatches=$(grep -l "queue_tb ERROR .* beat [0-9]*: data" "$case_dir"/run_*.log 2> /dev/null | wc -l)
  if [ $status -ne 0 ] && [ "$held" -gt 0 ] && [ "$caught" -eq "$held" ] && [ "$mismatches" -gt 0 ]; then
    echo "l4_bench_selftest: $name caught by $caught of $held held_rows runs, pixel mismatches in $mismatches runs"
    passed=$((passed + 1))
  else
    echo "l4_bench_selftest: $name FAILED, caught by $caught of $held held_rows runs (exit $status), output in $case_dir/run.txt"
    failed=$((failed + 1))
  fi
else
  echo "l4_bench_selftest: $name FAILED, the fault could not be planted: $(head -1 "$case_dir/plant.txt")"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
