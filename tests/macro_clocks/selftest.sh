#!/bin/bash
# Planted faults of the macro clock checks
#
# Each case copies the RTL into the build folder, or the netlist that NETLIST
# names, plants one fault in it and runs the checks on one short bench run or
# on the modes bench. A case passes only when the checks fail with the miss
# that the fault must cause. CASES names some of the cases. BENCH_SIM is
# passed on to run.sh.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/tests/macro_clocks/selftest}
passed=0
failed=0

# Case, file, Perl substitution, checks to run, expected miss
rtl_cases=(
  'bank_gate_drops_writes#descan_resampler.v#s/(\.enable\s+)\(bank_ce\[bank\]\)/$1(bank_ce[bank] & ~bank_we[bank])/#test=maps#g_bank\[[0-9]+\].* write without a clock edge'
  'node_gates_on_reads#coef_table.v#s/(clock_gate u_(?:low|high)_gate \(\s*\.clk\s+\(clk\),\s*\.enable\s+)\(ce\)/$1(rd_valid)/g#test=maps#u_node_(low|high).* write without a clock edge'
  'bank_gate_always_open#descan_resampler.v#s/(\.enable\s+)\(bank_ce\[bank\]\)/$1(1\x27b1)/#test=maps#g_bank\[[0-9]+\].* clock edge while idle'
  'bank_request_every_cycle#fetch_sched.v#s/(\.enable\s+)\(bank_access\[i\]\)/$1(1\x27b1)/#test=maps#g_bank\[[0-9]+\].* address changed while idle \([0-9a-f]+ to [0-9a-f]+\)'
  'node_address_not_held#coef_table.v#s/assign addr = ce \? (\(rd_valid \? rd_addr : node_wr_addr\)) : held_addr;/assign addr = $1;/#test=maps#u_node_(low|high).* address changed while idle \([0-9a-f]+ to [0-9a-f]+\)'
  'gate_test_enable_low#clock_gate.v#s/\.SE(\s+)\(scan_en\)/.SE$1(1\x27b0)/#modes#no clean clock edge in scan shift'
  'bank_gate_closed_in_reset#descan_resampler.v#s/(u_clock_gate \(\s*\.clk\s+\(clk\),\s*\.enable\s+\(bank_ce\[bank\]\),\s*\.force_open\s+)\(clk_reset\)/$1(1\x27b0)/#modes#g_bank\[[0-9]+\].* no clean clock edge in reset'
)

# Cases on a copy of the netlist, at bank 3's clock gate
netlist_cases=(
  'netlist_bank_gate_closed#netlist#s/(\\g_bank\[3\]\.u_clock_gate\.u_icg\s*\([^;]*?\.ENA\()[^)]*\)/${1}1\x27b0)/#test=maps#g_bank\[3\].* (read|write) without a clock edge'
  'netlist_bank_test_enable_low#netlist#s/(\\g_bank\[3\]\.u_clock_gate\.u_icg\s*\([^;]*?\.SE\()[^)]*\)/${1}1\x27b0)/#modes#g_bank\[3\].* no clean clock edge in scan shift'
)

[ -n "${BENCH_SIM:-}" ] || { echo "macro_clocks_selftest: BENCH_SIM is not set"; echo "0 passed, 1 failed"; exit 1; }
command -v perl > /dev/null || { echo "macro_clocks_selftest: perl is not installed"; echo "0 passed, 1 failed"; exit 1; }

netlist=${NETLIST:-}
if [ -n "$netlist" ]; then
  [ -r "$netlist" ] || { echo "macro_clocks_selftest: cannot read the netlist $netlist"; echo "0 passed, 1 failed"; exit 1; }
  cases=("${netlist_cases[@]}")
else
  cases=("${rtl_cases[@]}")
fi

for entry in "${cases[@]}"; do
  IFS='#' read -r name file substitution checks expected <<< "$entry"
  if [ -n "${CASES:-}" ] && ! [[ " $CASES " == *" $name "* ]]; then
    continue
  fi
  case_dir=$out/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir/rtl"

  # Plant the fault in a copy, and make sure that it landed
  if [ "$file" = netlist ]; then
    original=$netlist
    planted=$case_dir/$(basename "$netlist")
    cp "$netlist" "$planted"
    export NETLIST=$planted
  else
    original=$root/rtl/$file
    planted=$case_dir/rtl/$file
    cp "$root"/rtl/*.v "$case_dir/rtl/"
    export RTL_DIR=$case_dir/rtl
  fi
  perl -0pi -e "$substitution" "$planted"
  if cmp -s "$original" "$planted"; then
    echo "macro_clocks_selftest: $name FAILED, the fault did not change $file"
    failed=$((failed + 1))
    continue
  fi
  echo "macro_clocks_selftest: $name planted in $file"
  diff "$original" "$planted" | grep "^>" | sed 's/^>\s*/  /'

  # Run the checks, which must fail with the expected miss
  if [ "$checks" = modes ]; then
    OUT_DIR=$case_dir "$root/tests/macro_clocks/run.sh" modes > "$case_dir/run.txt" 2>&1
  else
    OUT_DIR=$case_dir RUNS=$checks "$root/tests/macro_clocks/run.sh" bench > "$case_dir/run.txt" 2>&1
  fi
  status=$?
  caught=$(cat "$case_dir"/*.log | grep -E "^MACRO CLOCK MISS .*($expected)" | head -1)
  if [ $status -ne 0 ] && [ -n "$caught" ]; then
    echo "macro_clocks_selftest: $name caught: ${caught#MACRO CLOCK MISS }"
    passed=$((passed + 1))
  else
    echo "macro_clocks_selftest: $name FAILED, not caught (exit $status), output in $case_dir/run.txt"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
