#!/bin/bash
# Self-test of the macro activity monitor
#
# Each case plants one fault in a copy of revision C's sources and cell
# models, and the monitor must fail with the message that names it. BENCH_SIM
# and REVC_RTL_FILES are as for run.sh, OUT_DIR holds the copies.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/bank_activity_selftest}
passed=0
failed=0

for variable in BENCH_SIM REVC_RTL_FILES; do
  if [ -z "${!variable:-}" ]; then
    echo "bank-activity-selftest: $variable is not set"
    exit 1
  fi
done
rm -rf "$out"

for case in no_macro idle_macros; do
  copy=$out/$case
  mkdir -p "$copy/rtl" "$copy/cells"
  cp $(for file in $REVC_RTL_FILES; do echo "$root/$file"; done) "$copy/rtl/"
  cp "$root"/model/cells/*.v "$copy/cells/"

  # Plant the fault
  case $case in
    no_macro)
      # The wrappers instantiate a renamed copy of the macro model, so the monitor finds no macro
      sed 's/^module fakeram_256x64 /module fakeram_256x64_copy /' "$copy/cells/fakeram_256x64.v" \
        > "$copy/cells/fakeram_256x64_copy.v"
      sed -i 's/^\( *\)fakeram_256x64 u_macro/\1fakeram_256x64_copy u_macro/' "$copy/rtl/sram_256x64.v"
      grep -q "fakeram_256x64_copy u_macro" "$copy/rtl/sram_256x64.v" || { echo "bank-activity-selftest: $case not planted"; exit 1; }
      expected="no SRAM macro found"
      ;;
    idle_macros)
      # Every macro's chip enable tied low
      sed -i 's/\.ce_in *(ce)/.ce_in   (1'"'"'b0)/' "$copy/rtl/sram_256x64.v"
      grep -q "ce_in   (1'b0)" "$copy/rtl/sram_256x64.v" || { echo "bank-activity-selftest: $case not planted"; exit 1; }
      expected="was never read or written"
      ;;
  esac

  echo "bank-activity-selftest: $case running"
  log=$copy/monitor.log
  files=$(ls "$copy"/rtl/*.v | tr '\n' ' ')
  BENCH_SIM="$BENCH_SIM" RELEASE_RTL_FILES="$files" REVC_RTL_FILES="$files" CELL_DIR="$copy/cells" RECORD= \
    OUT_DIR="$copy/run" "$root/tests/bank_activity/run.sh" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$expected" "$log"; then
    echo "bank-activity-selftest: $case caught: $(grep -m1 "$expected" "$log")"
    passed=$((passed + 1))
  else
    echo "bank-activity-selftest: $case MISSED (exit $status, no line with '$expected'), log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
