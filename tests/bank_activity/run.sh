#!/bin/bash
# SRAM macro activity of the bench's workload run
#
# BENCH_SIM is the simulator command, given the top module, then the source
# files and plusargs; tools/ sets it. RELEASE_RTL_FILES and REVC_RTL_FILES
# list the sources of release 1.2 and of revision C, relative to the
# project's root unless absolute, and CELL_DIR may point at other cell
# models. RECORD names the run record whose table is replaced (none
# if empty), OUT_DIR the folder of the logs and the counts.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/bank_activity}
record=${RECORD-$root/runs/power_rev_c.rst}
cell_dir=${CELL_DIR:-$root/model/cells}

for variable in BENCH_SIM RELEASE_RTL_FILES REVC_RTL_FILES; do
  if [ -z "${!variable:-}" ]; then
    echo "bank-activity: $variable is not set"
    exit 1
  fi
done
mkdir -p "$out"

# Run the workload on each release's sources with the monitor bound in
status=0
for release in release_1_2 revision_c; do
  if [ $release = release_1_2 ]; then files=$RELEASE_RTL_FILES; else files=$REVC_RTL_FILES; fi
  sources=""
  for file in $files; do
    [[ $file == /* ]] || file=$root/$file
    sources="$sources $file"
  done
  log=$out/$release.log
  echo "bank-activity: workload on the $release sources, log in $log"
  (cd "$out" && timeout 1800 $BENCH_SIM descan_resampler_tb "$cell_dir"/*.v $sources \
    "$root/model/dsr_model_pkg.sv" "$root/tb/dsr_bench.sv" "$root/tb/descan_resampler_tb.sv" \
    "$root/tests/bank_activity/macro_activity.sv" +test=workload +period_ns=0.7407) > "$log" 2>&1
  run_status=$?
  grep -E "^(FIGURE|BENCH|MACROS)|macro activity:" "$log"
  if [ $run_status -ne 0 ]; then
    echo "bank-activity: the $release run ended with exit $run_status"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "bank-activity: FAIL"
  exit 1
fi

# Tabulate, and fail on a missing macro, a zero count or a changed access schedule
python3 "$root/tests/bank_activity/activity_table.py" --log "release 1.2" "$out/release_1_2.log" \
  --log "revision C" "$out/revision_c.log" --tsv "$out/access.tsv" --record "$record" || {
  echo "bank-activity: FAIL"
  exit 1
}
echo "bank-activity: PASS"
