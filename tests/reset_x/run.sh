#!/bin/bash
# Four-state reset simulation
#
# FOUR_STATE_SIM is the simulator command, given the top module and then the
# source files; tools/ sets it. RTL_DIR and CELL_DIR may point at other sources.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/reset_x}

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "reset_x: FOUR_STATE_SIM is not set"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

echo "reset_x: four-state simulation of $rtl_dir"
$FOUR_STATE_SIM reset_x_tb "$root/tests/reset_x/reset_x_tb.sv" "$root/tests/reset_x/reset_gate_check.sv" \
  "$rtl_dir"/*.v "$cell_dir"/*.v \
  > "$out/sim.log" 2>&1
status=$?
grep -E "released|unknown at|not idle|closed in reset|reset_x:|RESET X" "$out/sim.log"

if [ $status -eq 0 ] && grep -q "^RESET X PASS" "$out/sim.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "reset_x: failed (exit $status), log in $out/sim.log"
echo "0 passed, 1 failed"
exit 1
