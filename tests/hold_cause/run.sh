#!/bin/bash
# The timing record's cause rule on a planted hold failure.
#
# Raises the hold uncertainty of revision D's func constraints by 40 ps in a copy, so that the
# scan links between neighbouring flops, one wire and no cell or one cell long, fail hold at FF,
# and times that in one session of the timing record (func mode, hold at FF). The worst failing
# path must be put down to a short path: its clock arrivals differ by about the common path
# pessimism, which the rule takes off. The same run on a copy of the record whose rule adds the
# pessimism instead (the rule before the fix of review row 25) must read clock skew, or this test
# has no teeth. BUILD_DIR holds the routed layout, SDC_DIR revision D's constraints, OUT_DIR the
# work folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:?BUILD_DIR names no build}
sdc_dir=${SDC_DIR:?SDC_DIR names no constraints}
out=${OUT_DIR:?OUT_DIR names no work folder}
openroad=${OPENROAD:-openroad -no_splash -exit}
rm -rf "$out"
mkdir -p "$out/sdc" "$out/mutant/scripts"

# The planted failure: hold uncertainty 8 -> 48 ps in func, shift unchanged
count=$(grep -c '^set_clock_uncertainty -hold 8 \[all_clocks\]$' "$sdc_dir/func.sdc")
if [ "$count" != 1 ]; then
  echo "hold-cause: FAIL $sdc_dir/func.sdc holds the 8 ps hold uncertainty $count times, not once"
  exit 1
fi
sed 's/^set_clock_uncertainty -hold 8 \[all_clocks\]$/set_clock_uncertainty -hold 48 [all_clocks]/' \
  "$sdc_dir/func.sdc" > "$out/sdc/func.sdc"
cp "$sdc_dir/shift.sdc" "$out/sdc/shift.sdc"

# The record's rule with the pessimism added, in a copy that finds the flow's settings as the
# record does
ln -s "$root/flow" "$out/mutant/flow"
sed 's/- abs(\[dict get \$facts crpr\])/+ abs([dict get $facts crpr])/' "$root/scripts/timing_record.tcl" \
  > "$out/mutant/scripts/timing_record.tcl"
if cmp -s "$root/scripts/timing_record.tcl" "$out/mutant/scripts/timing_record.tcl"; then
  echo "hold-cause: FAIL the rule's pessimism term was not found in scripts/timing_record.tcl"
  exit 1
fi

# judge NAME SCRIPT: time func hold at FF and read the worst failing path's cause
judge() {
  local name=$1 script=$2
  BUILD_DIR="$build" RECORD_SDC_DIR="$out/sdc" RECORD_MODE=func RECORD_CHECK=hold \
    RECORD_TSV="$out/$name.tsv" RECORD_REPORT="$out/$name.txt" \
    $openroad "$script" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$out/$name.tsv" ]; then
    echo "hold-cause: $name: the record did not run (exit $status), log in $out/$name.log"
    return 2
  fi
  # Columns: class, unit, slack, start, end, cause, facts
  local worst
  worst=$(sort -t$'\t' -k3,3g "$out/$name.tsv" | head -1)
  local slack cause facts
  slack=$(cut -f3 <<< "$worst")
  cause=$(cut -f6 <<< "$worst")
  facts=$(cut -f7 <<< "$worst")
  if ! awk -v s="$slack" 'BEGIN { exit !(s + 0 < 0) }'; then
    echo "hold-cause: $name: the planted failure did not fail (worst slack $slack ps)"
    return 2
  fi
  echo "hold-cause: $name: worst $slack ps, $(cut -f4 <<< "$worst") -> $(cut -f5 <<< "$worst"), cause '$cause'"
  echo "hold-cause: $name: $facts"
  [ "$cause" = "short path" ]
}

# Both sessions side by side
judge record "$root/scripts/timing_record.tcl" > "$out/record.out" &
record_job=$!
judge mutant "$out/mutant/scripts/timing_record.tcl" > "$out/mutant.out" &
mutant_job=$!
wait $record_job
record=$?
wait $mutant_job
mutant=$?
cat "$out/record.out" "$out/mutant.out"
if [ $record -eq 0 ] && [ $mutant -eq 1 ]; then
  echo "hold-cause: PASS the record reads short path, and the rule that adds the pessimism reads otherwise"
  exit 0
fi
[ $record -eq 0 ] || echo "hold-cause: FAIL the record does not read short path on the planted hold failure"
[ $mutant -eq 1 ] || echo "hold-cause: FAIL the rule that adds the pessimism was not caught"
exit 1
