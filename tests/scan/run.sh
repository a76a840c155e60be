#!/bin/bash
# Scan shift simulation
#
# NETLIST is the stitched netlist, OUT_DIR the build folder, PCLK_CHAINS the
# chains that shift on pclk (the others shift on clk).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
netlist=${NETLIST:-$root/build/final/descan_resampler.v}
out=${OUT_DIR:-$root/build/scan}
pclk_chains=${PCLK_CHAINS:-15}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
start=$(date +%s)

give_up() {
  echo "scan: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and inputs
for tool in yosys verilator tclsh timeout; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
[ -r "$netlist" ] && [ -s "$netlist" ] || give_up "cannot read the netlist $netlist"
grep -q "SI(" "$netlist" || give_up "$netlist has no scan flops"
mkdir -p "$out/models" || give_up "cannot make $out"
echo "scan: netlist $netlist"

# Build the cell models from the kit's Liberty, one corner, every threshold voltage
libs=()
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    lib=$platform/lib/NLDM/asap7sc7p5t_$file
    [ -r "$lib" ] || give_up "missing Liberty $lib"
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
echo "scan: cell models from ${#libs[@]} Liberty files"
yosys -q -l "$out/models/yosys.log" -p "${libs[*]} opt_clean; write_verilog -noattr $out/models/cells.v" \
  > /dev/null 2>&1 || give_up "Yosys could not build the cell models, log in $out/models/yosys.log"

# Yosys leaves the clock gates out, so model each one used
for cell in $(grep -oE "^\s*ICG\w+" "$netlist" | sort -u); do
  sed "s/ICG_CELL/$cell/" "$here/clock_gate.v"
done > "$out/models/clock_gates.v"
models=("$out/models/cells.v" "$out/models/clock_gates.v" "$root/model/cells/fakeram_256x64.v")

# Trace the chains: length, inversions and clock of each
tclsh "$here/chains.tcl" "$netlist" "$out" "$pclk_chains" "${models[@]}" | tee "$out/chains.log"
trace=${PIPESTATUS[0]}
[ $trace -le 1 ] || give_up "could not trace the chains, log in $out/chains.log"
[ -s "$out/chains.svh" ] || give_up "the trace wrote no expectation"

# Build the simulation
mask=0
for chain in $pclk_chains; do
  mask=$((mask | (1 << chain)))
done
echo "scan: building the simulation"
build_start=$(date +%s)
if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module scan_tb -GPCLK_CHAINS=$mask \
    --build-jobs 4 -CFLAGS -O1 -Mdir "$out/obj" -o sim +incdir+"$out" \
    "$here/scan_tb.sv" "$netlist" "${models[@]}" "$out/pinless.v" > "$out/build.log" 2>&1; then
  give_up "the simulation did not build, log in $out/build.log"
fi
echo "scan: built in $(( $(date +%s) - build_start )) s"

# Shift from a random state
timeout 600 "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1
status=$?
grep "^scan:" "$out/sim.log"
passed=$(grep -c "^scan: chain.*bits passed" "$out/sim.log")
failed=$(grep -c "^scan: chain.*FAILED" "$out/sim.log")
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS\|^SCAN FAIL" "$out/sim.log"; then
  echo "scan: simulation ended without a verdict (exit $status), log in $out/sim.log"
  failed=$((failed + 1))
fi
if [ $((passed + failed)) -lt 16 ]; then
  failed=$((16 - passed))
fi
if [ $trace -ne 0 ]; then
  echo "scan: the chain trace found structural errors, see $out/chains.log"
  failed=$((failed + 1))
fi

echo "scan: done in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
