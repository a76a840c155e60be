#!/bin/bash
# Scan shift simulation
#
# NETLIST is the stitched netlist, OUT_DIR the build folder, PCLK_CHAINS the
# chains that shift on pclk (the others shift on clk). SCAN_SIM is the
# simulator command, given the top module, then a parameter, an include
# folder and the source files; it builds and runs at once, and tools/ sets
# it. STITCH_LOG, if set, is the placement log whose chain lines the
# traced chains must match.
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
[ -n "${SCAN_SIM:-}" ] || give_up "SCAN_SIM is not set"
for tool in tclsh gzip grep timeout ${SCAN_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
[ -r "$netlist" ] && [ -s "$netlist" ] || give_up "cannot read the netlist $netlist"
grep -q "\.SI(" "$netlist" || give_up "$netlist has no scan flops"
mkdir -p "$out/models" || give_up "cannot make $out"
rm -f "$out"/chains.* "$out"/pinless.v "$out"/sim.* "$out"/build.log
echo "scan: netlist $netlist"

# Write the cell models from the kit's Liberty, slow corner, every threshold voltage
libs=()
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    lib=$platform/lib/NLDM/asap7sc7p5t_$file
    [ -r "$lib" ] || give_up "missing Liberty $lib"
    libs+=("$lib")
  done
done
tclsh "$here/models.tcl" "$out/models/cells.v" "${libs[@]}" || give_up "could not write the cell models"

# Model each clock gate, which the Liberty gives only as a state table
for cell in $(grep -oE "^\s*ICG\w+" "$netlist" | sort -u); do
  sed "s/ICG_CELL/$cell/" "$here/clock_gate.v"
done > "$out/models/clock_gates.v"
models=("$out/models/cells.v" "$out/models/clock_gates.v" "$root/model/cells/fakeram_256x64.v")

# Read the spare cells' prefix, and whether the spare flops stay off the chains or, as in
# revision C, are on them
spare_prefix=$(sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$/\1/p' "$root/flow/config.tcl")
[ -n "$spare_prefix" ] || give_up "flow/config.tcl names no spare prefix"
spares_on_chains=$(echo "source $root/flow/config.tcl; puts \$spares_on_chains" | tclsh) \
  || give_up "could not read the flow settings"
echo "scan: spare flops $([ "$spares_on_chains" = 1 ] && echo "on the chains" || echo "off the chains")"

# Trace the chains: length, inversions and clock of each
SPARE_PREFIX=$spare_prefix SPARES_ON_CHAINS=$spares_on_chains tclsh "$here/chains.tcl" "$netlist" "$out" "$pclk_chains" "${models[@]}" | tee "$out/chains.log"
trace=${PIPESTATUS[0]}
[ $trace -le 1 ] || give_up "could not trace the chains, log in $out/chains.log"
[ -s "$out/chains.svh" ] || give_up "the trace wrote no expectation"
grep -q "^chains: [0-9]* spare flops" "$out/chains.log" || give_up "the trace counted no spare flops"

# Compare the traced lengths and clocks with the stitching step's own record, when given one
stitch=0
if [ -n "${STITCH_LOG:-}" ]; then
  [ -r "$STITCH_LOG" ] || give_up "cannot read the stitching log $STITCH_LOG"
  grep -q "^Scan: chain" "$STITCH_LOG" || give_up "$STITCH_LOG lists no chains"
  awk '
    FNR == NR && /^chain / { traced[$2] = $6 " " $4 }
    FNR != NR && /^Scan: chain/ {
      chain = $3; clock = $5; sub(",", "", clock); listed[chain] = 1
      if (traced[chain] != clock " " $6) {
        print "scan: chain " chain " was stitched with " $6 " flops on " clock ", traced " traced[chain]
        bad++
      }
    }
    END { for (chain in traced) if (!(chain in listed)) { print "scan: chain " chain " is not in the stitching log"; bad++ }
          exit bad > 0 }
  ' "$out/chains.txt" "$STITCH_LOG" || stitch=1
  [ $stitch -eq 0 ] && echo "scan: traced chains agree with $STITCH_LOG"
fi

# Chains on pclk, as a mask
mask=0
for chain in $pclk_chains; do
  mask=$((mask | (1 << chain)))
done
sources=("$here/scan_tb.sv" "$netlist" "${models[@]}" "$out/pinless.v")

# Build the simulation and shift every chain
echo "scan: building and running the simulation"
timeout 1800 $SCAN_SIM scan_tb -G PCLK_CHAINS=$mask +incdir+"$out" "${sources[@]}" > "$out/sim.log" 2>&1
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
if [ $stitch -ne 0 ]; then
  echo "scan: the chains differ from the stitching log"
  failed=$((failed + 1))
fi

echo "scan: done in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
