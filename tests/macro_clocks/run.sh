#!/bin/bash
# SRAM macro clock checks
#
# run.sh bench runs the sign-off bench with a clock checker on every macro,
# over the runs of design.json unless RUNS names some (as in "maps
# random_stalls+seed=1"). run.sh modes runs the bench of the test modes.
# BENCH_SIM is the simulator command, given the top module, then the
# sources and plusargs; tools/ sets it. NETLIST names a netlist to run in
# place of the RTL, RTL_DIR other RTL, OUT_DIR another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/macro_clocks
kind=${1:-bench}
netlist=${NETLIST:-}
rtl_dir=${RTL_DIR:-$root/rtl}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
passed=0
failed=0

give_up() {
  echo "macro_clocks: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and inputs
[ "$kind" = bench ] || [ "$kind" = modes ] || give_up "unknown kind $kind, expected bench or modes"
[ -n "${BENCH_SIM:-}" ] || give_up "BENCH_SIM is not set"
for tool in python3 tclsh timeout ${BENCH_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done

# Take the design from the RTL or from the netlist with models of its cells
if [ -z "$netlist" ]; then
  out=${OUT_DIR:-$root/build/tests/macro_clocks/rtl}
  mkdir -p "$out" || give_up "cannot make $out"
  ls "$rtl_dir"/*.v > /dev/null 2>&1 || give_up "no RTL in $rtl_dir"
  echo "macro_clocks: RTL in $rtl_dir"
  design=("$rtl_dir"/*.v "$root"/model/cells/*.v)
else
  out=${OUT_DIR:-$root/build/tests/macro_clocks/netlist}
  [ -r "$netlist" ] && [ -s "$netlist" ] || give_up "cannot read the netlist $netlist"
  mkdir -p "$out/models" || give_up "cannot make $out"
  rm -f "$out"/models/*
  echo "macro_clocks: netlist $netlist"

  # Write the cell models from the kit's Liberty, as the scan test does
  libs=()
  for vt in RVT LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
      lib=$platform/lib/NLDM/asap7sc7p5t_$file
      [ -r "$lib" ] || give_up "missing Liberty $lib"
      libs+=("$lib")
    done
  done
  tclsh "$root/tests/scan/models.tcl" "$out/models/cells.v" "${libs[@]}" || give_up "could not write the cell models"
  gates=$(grep -oE "^\s*ICG\w+" "$netlist" | sort -u)
  [ -n "$gates" ] || give_up "no clock gate cells in $netlist"
  for cell in $gates; do
    sed "s/ICG_CELL/$cell/" "$root/tests/scan/clock_gate.v"
  done > "$out/models/clock_gates.v"

  # Model tap and fill cells, which have no pins, as empty modules
  grep -E "^\s*\w+\s+\S+\s*\(\);" "$netlist" | awk '{print $1}' | sort -u > "$out/models/pinless.txt"
  while read -r cell; do
    grep -q "^module $cell\b" "$out/models/cells.v" || printf "module %s;\nendmodule\n" "$cell"
  done < "$out/models/pinless.txt" > "$out/models/pinless.v"
  macros=$(grep -cE "^\s*fakeram_256x64\s" "$netlist")
  [ "$macros" -eq 18 ] || give_up "$macros macros in $netlist, expected 18"
  design=("$netlist" "$out/models/cells.v" "$out/models/clock_gates.v" "$out/models/pinless.v"
          "$root/model/cells/fakeram_256x64.v")
fi

# Run one simulation and judge its log: $1 name, $2 top, then sources and plusargs
simulate() {
  local name=$1 top=$2 start status seconds
  shift 2
  local log="$out/$name.log"
  echo "macro_clocks: $name running, log in $log"
  start=$(date +%s)
  timeout 3600 $BENCH_SIM $top "${design[@]}" "$@" "$here/macro_clock_check.sv" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -m10 "^MACRO CLOCK MISS" "$log"
  if python3 "$here/summary.py" "$kind" "$log" && [ $status -eq 0 ]; then
    echo "macro_clocks: $name passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "macro_clocks: $name FAILED in $seconds s (exit $status)"
    failed=$((failed + 1))
  fi
}

if [ "$kind" = modes ]; then
  simulate modes macro_clocks_modes_tb "$here/macro_clocks_modes_tb.sv"
else
  # Take the runs from the bench's own list, spaces inside a run turned into +
  if [ -n "${RUNS:-}" ]; then
    runs=$RUNS
  else
    runs=$(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run.lstrip("+").replace(" +", "+"))' "$root/design.json") || give_up "no bench runs in design.json"
  fi
  for run in $runs; do
    name=${run//+/_}
    name=${name//=/-}
    plusargs=$(echo "+$run" | sed 's/+/ +/g')
    simulate "$name" descan_resampler_tb "$root/model/dsr_model_pkg.sv" "$root/tb/dsr_bench.sv" \
      "$root/tb/descan_resampler_tb.sv" $plusargs +period_ns=0.7407
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
