#!/bin/bash
# Conflict count over split groups
#
# Runs the bench's conflict frame, and the same frame 231 pixels left, with
# conflict_split_tb.sv at each lane count. The rise of CONFLICT_COUNT over
# each frame must equal the count predicted over the groups as split at nine
# and ten lanes, and over whole groups at eight or fewer. BENCH_SIM is the
# simulator command, given the top module, then the sources; tools/ sets it.
# LANES_LIST chooses lane counts, RTL_DIR other RTL, RTL_FILES a list of RTL
# files in its place (such as a release's kept copies), OUT_DIR another
# build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/conflict_split
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/conflict_split}
lanes_list=${LANES_LIST:-"8 9 10"}
passed=0
failed=0

give_up() {
  echo "conflict_split: $1"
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
for file in "${rtl_files[@]}"; do
  [ -r "$file" ] || give_up "missing $file"
done
for name in coord_gen.v fetch_sched.v descan_resampler.v; do
  printf '%s\n' "${rtl_files[@]}" | grep -q "/$name\$\|^$name\$" || give_up "no $name among the RTL files"
done
mkdir -p "$out" || give_up "cannot make $out"
echo "conflict_split: $rtl_text, lanes $lanes_list"

for lanes in $lanes_list; do
  # Write a top that sets the lane count
  top="conflict_split_lanes${lanes}_top"
  cat > "$out/$top.sv" <<EOF
\`timescale 1ns/1ps

module $top;
  conflict_split_tb #(.LANES($lanes)) split_tb ();
endmodule
EOF

  log=$out/frames_$lanes.log
  echo "conflict_split: lanes $lanes running, log in $log"
  start=$(date +%s)
  timeout 600 $BENCH_SIM "$top" "$cell_dir"/*.v "${rtl_files[@]}" "$root/model/dsr_model_pkg.sv" \
    "$here/conflict_split_tb.sv" "$out/$top.sv" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "^CONFLICT SPLIT( MISS| ERROR|:.*predicted)" "$log" | head -12 | sed 's/^CONFLICT SPLIT:* */conflict_split:   /'
  verdict=$(grep -E "^CONFLICT SPLIT (PASS|FAIL)" "$log" | tail -1)
  frames=$(grep -c "^CONFLICT SPLIT: .*predicted" "$log")
  if [ $status -eq 0 ] && [ "$verdict" = "CONFLICT SPLIT PASS" ] && [ "$frames" -eq 2 ]; then
    echo "conflict_split: lanes $lanes passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "conflict_split: lanes $lanes FAILED in $seconds s (exit $status, ${verdict:-no verdict}, $frames of 2 frames counted)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
