#!/bin/bash
# Counter saturation simulation
#
# Runs on the RTL, or on the netlist that NETLIST names. BENCH_SIM is the
# simulator command, given the top module and then the sources; tools/ sets
# it. RTL_DIR may point at other RTL, OUT_DIR at another build folder.
#
# This is a test of its own rather than a run of the sign-off bench, because
# it loads each counter near the top by writing its register. The bench runs
# unchanged on the RTL and on the netlists, where each counter is 32 flops
# under other names and in either polarity, so the flops are found here.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/counters_sim
netlist=${NETLIST:-}
rtl_dir=${RTL_DIR:-$root/rtl}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
start=$(date +%s)

give_up() {
  echo "counters: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and inputs
[ -n "${BENCH_SIM:-}" ] || give_up "BENCH_SIM is not set"
for tool in tclsh grep timeout ${BENCH_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done

if [ -z "$netlist" ]; then
  out=${OUT_DIR:-$root/build/tests/counters_sim/rtl}
  mkdir -p "$out" || give_up "cannot make $out"
  rm -f "$out"/counter_access.svh "$out"/sim.log
  ls "$rtl_dir"/*.v > /dev/null 2>&1 || give_up "no RTL in $rtl_dir"
  echo "counters: RTL in $rtl_dir"
  cp "$here/rtl_access.svh" "$out/counter_access.svh"
  design=("$rtl_dir"/*.v "$root"/model/cells/*.v)
else
  out=${OUT_DIR:-$root/build/tests/counters_sim/netlist}
  [ -r "$netlist" ] && [ -s "$netlist" ] || give_up "cannot read the netlist $netlist"
  mkdir -p "$out/models" || give_up "cannot make $out"
  rm -f "$out"/counter_access.svh "$out"/sim.log "$out"/models/*
  echo "counters: netlist $netlist"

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
  for cell in $(grep -oE "^\s*ICG\w+" "$netlist" | sort -u); do
    sed "s/ICG_CELL/$cell/" "$root/tests/scan/clock_gate.v"
  done > "$out/models/clock_gates.v"

  # Model tap and fill cells, which have no pins, as empty modules
  grep -E "^\s*\w+\s+\S+\s*\(\);" "$netlist" | awk '{print $1}' | sort -u > "$out/models/pinless.txt"
  while read -r cell; do
    grep -q "^module $cell\b" "$out/models/cells.v" || printf "module %s;\nendmodule\n" "$cell"
  done < "$out/models/pinless.txt" > "$out/models/pinless.v"

  # Find the counter flops and write their access functions
  tclsh "$here/registers.tcl" "$netlist" "$out/models/cells.v" "$out/counter_access.svh" \
    || give_up "could not find the counter flops in $netlist"
  design=("$netlist" "$out/models/cells.v" "$out/models/clock_gates.v" "$out/models/pinless.v"
          "$root/model/cells/fakeram_256x64.v")
fi

# Build and run the test
echo "counters: building and running the simulation, log in $out/sim.log"
timeout 1800 $BENCH_SIM counters_tb +incdir+"$out" "${design[@]}" \
  "$root/model/dsr_model_pkg.sv" "$here/counters_tb.sv" > "$out/sim.log" 2>&1
status=$?
grep "^counters:\|^COUNTERS" "$out/sim.log"
echo "counters: done in $(( $(date +%s) - start )) s"

if [ $status -eq 0 ] && grep -q "^COUNTERS PASS" "$out/sim.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
grep -q "^COUNTERS" "$out/sim.log" || echo "counters: simulation ended without a verdict (exit $status), log in $out/sim.log"
echo "0 passed, 1 failed"
exit 1
