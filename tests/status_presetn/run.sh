#!/bin/bash
# STATUS reads across presetn
#
# Runs status_presetn_tb.sv on two inputs. Input sticky sets TLAST_EARLY and
# LONG_FRAME with two frames, then starts 24 STATUS reads while presetn is
# low or up to 2 pclk cycles after it rises, at four phases of the presetn
# edges, and each must return 0x012. Input clk_reset pulses presetn inside a
# 60-cycle rst_n six times with a STATUS read started while presetn is low,
# and each must return CLK_RESET set (0x100). Every run must end with STATUS
# PRESETN PASS. BENCH_SIM is the simulator command, given the top module,
# then the sources and plusargs; tools/ sets it. INPUTS chooses inputs,
# RTL_DIR other RTL, RTL_FILES a list of RTL files in its place, OUT_DIR
# another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/status_presetn
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/status_presetn}
inputs=${INPUTS:-"sticky clk_reset"}
passed=0
failed=0

give_up() {
  echo "status_presetn: $1"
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
for file in "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" "$here/status_presetn_tb.sv"; do
  [ -r "$file" ] || give_up "missing $file"
done
printf '%s\n' "${rtl_files[@]}" | grep -q "/apb_regs.v\$\|^apb_regs.v\$" || give_up "no apb_regs.v among the RTL files"
mkdir -p "$out" || give_up "cannot make $out"
echo "status_presetn: $rtl_text, inputs $inputs"

for name in $inputs; do
  log=$out/input_$name.log
  echo "status_presetn: input $name running, log in $log"
  start=$(date +%s)
  timeout 600 $BENCH_SIM status_presetn_tb "$cell_dir"/*.v "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" \
    "$here/status_presetn_tb.sv" +input=$name > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "^status_presetn: (STATUS .* after the frames|input $name: )|^STATUS PRESETN ERROR" "$log" | head -6 | \
    sed 's/^status_presetn: */status_presetn:   /; s/^STATUS PRESETN ERROR */status_presetn:   error /'
  verdict=$(grep -E "^STATUS PRESETN (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "STATUS PRESETN PASS" ]; then
    echo "status_presetn: input $name passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "status_presetn: input $name FAILED in $seconds s (exit $status, ${verdict:-no verdict})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
