#!/bin/bash
# Self-test of the power breakdown
#
# Each case copies the files of the sign-off run POWER_RUN that the breakdown
# reads, spoils one, and the breakdown must fail with the message that names
# the fault. The unspoiled copy must pass. OUT_DIR holds the copies.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
run=${POWER_RUN:-}
out=${OUT_DIR:-$root/build/power_breakdown_selftest}
limits=${POWER_LIMITS:-$root/signoff/descan_resampler.limits.toml}
passed=0
failed=0

if [ -z "$run" ] || [ ! -d "$run" ]; then
  echo "power-breakdown-selftest: POWER_RUN does not name a sign-off run folder (${run:-unset})"
  exit 1
fi
run=$(cd "$run" && pwd)
rm -rf "$out"

for case in good truncated_instances missing_rows missing_activity total_off; do
  copy=$out/$case
  mkdir -p "$copy/power" "$copy/activity" "$copy/layout"
  for file in power/instances.tsv power/power.log power/mode.sdc activity/activity.tcl layout/final.v report.json; do
    ln -s "$run/$file" "$copy/$file"
  done
  for file in "$run"/power/macro*.lib; do
    ln -s "$file" "$copy/power/"
  done

  # Spoil one file
  case $case in
    good)
      expected="PASS"
      ;;
    truncated_instances)
      rm "$copy/power/instances.tsv"
      head -c $(( $(stat -c %s "$run/power/instances.tsv") / 2 )) "$run/power/instances.tsv" > "$copy/power/instances.tsv"
      expected="ends inside a line"
      ;;
    missing_rows)
      # Every row of the crossbar taken out, at line ends
      rm "$copy/power/instances.tsv"
      grep -v "^u_xbar\." "$run/power/instances.tsv" > "$copy/power/instances.tsv"
      expected="cells of the netlist are missing from instances.tsv"
      ;;
    missing_activity)
      rm "$copy/activity/activity.tcl"
      expected="activity.tcl is missing"
      ;;
    total_off)
      # The sign-off total made 1% higher than the instances add up to
      rm "$copy/report.json"
      python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.01
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$copy/report.json"
      expected="the breakdown adds up to"
      ;;
  esac

  echo "power-breakdown-selftest: $case running"
  log=$copy/breakdown.log
  python3 "$root/scripts/power_breakdown.py" "$copy" --limits "$limits" --out "$copy/breakdown.rst" > "$log" 2>&1
  status=$?
  if [ $case = good ]; then
    if [ $status -eq 0 ] && grep -q "^power-breakdown: PASS" "$log"; then
      echo "power-breakdown-selftest: $case passed: $(grep -m1 "breakdown total" "$log")"
      passed=$((passed + 1))
    else
      echo "power-breakdown-selftest: $case FAILED on the unspoiled run (exit $status), log in $log"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "FAIL: .*$expected" "$log"; then
    echo "power-breakdown-selftest: $case caught: $(grep -m1 "FAIL: " "$log")"
    passed=$((passed + 1))
  else
    echo "power-breakdown-selftest: $case MISSED (exit $status, no failure naming '$expected'), log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
