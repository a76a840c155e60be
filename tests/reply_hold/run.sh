#!/bin/bash
# Counter reply held through rst_n
#
# Runs reply_hold_tb.sv, which makes 400 STALL_COUNT reads while the count
# moves in every cycle, with rst_n falling 12.0 to 21.2 ns after each read
# starts, 23 ps later each time, at the design's clock periods. No load of
# u_apb.prdata_reg may come less than one clk period after a change of
# u_apb.snapshot, and every served read must return a value that
# u_apb.stall_count held at a clk edge of the access. The run must end with
# REPLY HOLD PASS. BENCH_SIM is the simulator command, given the top module,
# then the sources and plusargs; tools/ sets it. RTL_DIR names other RTL,
# RTL_FILES a list of RTL files in its place, OUT_DIR another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reply_hold
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/reply_hold}

give_up() {
  echo "reply_hold: $1"
  echo "0 passed, 1 failed"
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
for file in "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" "$here/reply_hold_tb.sv"; do
  [ -r "$file" ] || give_up "missing $file"
done
printf '%s\n' "${rtl_files[@]}" | grep -q "/apb_regs.v\$\|^apb_regs.v\$" || give_up "no apb_regs.v among the RTL files"
mkdir -p "$out" || give_up "cannot make $out"
echo "reply_hold: $rtl_text"

log=$out/sweep.log
echo "reply_hold: 400 reads into rst_n running, log in $log"
start=$(date +%s)
timeout 600 $BENCH_SIM reply_hold_tb "$cell_dir"/*.v "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" \
  "$here/reply_hold_tb.sv" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^reply_hold: ([0-9]+ reads:|[0-9]+ reads saw|closest)|^REPLY HOLD ERROR" "$log" | head -6 | \
  sed 's/^reply_hold: */reply_hold:   /; s/^REPLY HOLD ERROR */reply_hold:   error /'
verdict=$(grep -E "^REPLY HOLD (PASS|FAIL)" "$log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "REPLY HOLD PASS" ]; then
  echo "reply_hold: passed in $seconds s"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "reply_hold: FAILED in $seconds s (exit $status, ${verdict:-no verdict})"
echo "0 passed, 1 failed"
exit 1
