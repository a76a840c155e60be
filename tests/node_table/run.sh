#!/bin/bash
# Node table under colliding node writes and reads
#
# Runs node_table_tb on the RTL's coef_table for three seeds, then on two
# faulty copies that it must catch: a node write that ignores a read in the
# same cycle, one that ignores a held map request, the low macro's clock gate
# enabled by reads alone, and an idle
# table that follows the node write address instead of holding its own.
# BENCH_SIM is the simulator command, given the top module and the sources.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/node_table
rtl_dir=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/tests/node_table}
passed=0
failed=0

give_up() {
  echo "node_table: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

[ -n "${BENCH_SIM:-}" ] || give_up "BENCH_SIM is not set"
for tool in sed timeout ${BENCH_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
for file in coef_table.v sram_256x64.v clock_gate.v; do
  [ -r "$rtl_dir/$file" ] || give_up "missing $rtl_dir/$file"
done
mkdir -p "$out" || give_up "cannot make $out"

# Run the test on one copy of coef_table: $1 case, $2 source, $3 seed
run_case() {
  local log=$out/$1.log
  rm -f "$log"
  timeout 600 $BENCH_SIM node_table_tb --seed "$3" "$2" "$rtl_dir/sram_256x64.v" "$rtl_dir/clock_gate.v" \
    "$root"/model/cells/*.v "$here/node_table_tb.sv" > "$log" 2>&1
  local status=$?
  grep -E "^node_table: [0-9]+ reads" "$log" | tail -1
  if [ $status -eq 0 ] && grep -q "^node_table: PASS" "$log"; then
    return 0
  fi
  grep -E "ERROR|FAIL" "$log" | head -3
  return 1
}

# Plant a fault in a copy: $1 case, $2 expression to replace, $3 replacement
plant() {
  local copy=$out/$1_coef_table.v
  sed "s/$2/$3/" "$rtl_dir/coef_table.v" > "$copy"
  cmp -s "$copy" "$rtl_dir/coef_table.v" && return 1
  echo "$copy"
}

# Check the table on the RTL
for seed in 1 2 3; do
  echo "node_table: RTL, seed $seed"
  if run_case rtl_seed$seed "$rtl_dir/coef_table.v" $seed; then
    passed=$((passed + 1))
  else
    echo "node_table: RTL, seed $seed FAILED"
    failed=$((failed + 1))
  fi
done

# Check that each planted fault is caught
for case in write_over_read write_over_request gate_on_read no_hold; do
  case $case in
    write_over_read) copy=$(plant $case "ce ? ~rd_valid \& write_valid" "ce ? write_valid") ;;
    write_over_request) copy=$(plant $case "node_wr_valid \& ~hold_writes;" "node_wr_valid;") ;;
    no_hold)         copy=$(plant $case ") : held_addr;" ") : node_wr_addr;") ;;
    gate_on_read)    copy=$(sed -n '/u_low_gate/,/gated_clk/p' "$rtl_dir/coef_table.v" | grep -q "enable *(ce)" && \
                            sed '/u_low_gate/,/gated_clk/s/\.enable *(ce)/.enable     (rd_valid)/' "$rtl_dir/coef_table.v" \
                              > "$out/${case}_coef_table.v" && echo "$out/${case}_coef_table.v") ;;
  esac
  if [ -z "$copy" ] || cmp -s "$copy" "$rtl_dir/coef_table.v"; then
    echo "node_table: planted fault $case could not be made"
    failed=$((failed + 1))
    continue
  fi
  echo "node_table: planted fault $case"
  if run_case $case "$copy" 1; then
    echo "node_table: planted fault $case was NOT caught"
    failed=$((failed + 1))
  else
    echo "node_table: planted fault $case caught"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
