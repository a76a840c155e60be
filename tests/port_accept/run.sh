#!/bin/bash
# Frame acceptance at the input port
#
# Runs port_accept_tb.sv once for each case and lane count. Cases a to c
# change CTRL.ENABLE or pulse presetn while an accepted frame waits behind a
# stalled output, case d rewrites the nodes of such a frame, case e sends
# one-beat frames behind the frame being output and the next one, and case f
# sends four one-beat frames back to back from an idle block. Every run must
# end with PORT ACCEPT PASS. BENCH_SIM is the simulator command, given
# the top module, then the sources and plusargs; tools/ sets it. LANES_LIST
# and CASES choose lane counts and cases, RTL_DIR other RTL, RTL_FILES a list
# of RTL files in its place (such as a release's kept copies), OUT_DIR
# another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/port_accept
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/port_accept}
lanes_list=${LANES_LIST:-6}
cases=${CASES:-"a b c d e f"}
passed=0
failed=0

give_up() {
  echo "port_accept: $1"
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
for file in "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" "$here/port_accept_tb.sv"; do
  [ -r "$file" ] || give_up "missing $file"
done
for name in stream_in.v coef_interp.v descan_resampler.v; do
  printf '%s\n' "${rtl_files[@]}" | grep -q "/$name\$\|^$name\$" || give_up "no $name among the RTL files"
done
mkdir -p "$out" || give_up "cannot make $out"
echo "port_accept: $rtl_text, lanes $lanes_list, cases $cases"

for lanes in $lanes_list; do
  # Write a top that sets the lane count
  top="port_accept_lanes${lanes}_top"
  cat > "$out/$top.sv" <<EOF
\`timescale 1ns/1ps

module $top;
  port_accept_tb #(.LANES($lanes)) accept_tb ();
endmodule
EOF

  for name in $cases; do
    log=$out/case_${name}_$lanes.log
    echo "port_accept: lanes $lanes, case $name running, log in $log"
    start=$(date +%s)
    timeout 600 $BENCH_SIM "$top" "$cell_dir"/*.v "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" \
      "$here/port_accept_tb.sv" "$out/$top.sv" +case=$name > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "^port_accept: (case $name, [0-9]+ lanes:|[0-9]+ SOF|STATUS|frame C pixel)|^PORT ACCEPT ERROR" "$log" | head -8 | \
      sed 's/^port_accept: */port_accept:   /; s/^PORT ACCEPT ERROR */port_accept:   error /'
    verdict=$(grep -E "^PORT ACCEPT (PASS|FAIL)" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "PORT ACCEPT PASS" ]; then
      echo "port_accept: lanes $lanes, case $name passed in $seconds s"
      passed=$((passed + 1))
    else
      echo "port_accept: lanes $lanes, case $name FAILED in $seconds s (exit $status, ${verdict:-no verdict})"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
