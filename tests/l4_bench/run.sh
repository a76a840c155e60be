#!/bin/bash
# Row write queue testbench of the derivative
#
# Runs queue_tb.sv once for each plusargs entry of its [[extra_bench]] in the
# derivative's sign-off configuration, with the RTL built at DEFINES
# (DSR_LANES=4 unless set). Every run must end with BENCH PASS. BENCH_SIM is
# the simulator command, given the top module, then the sources; tools/ sets
# it. RTL_DIR names other RTL, RUNS some of the runs by number from 1, OUT_DIR
# another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
config=$root/signoff/descan_resampler_l4.toml
rtl_dir=${RTL_DIR:-$root/rtl}
cell_dir=${CELL_DIR:-$root/model/cells}
out=${OUT_DIR:-$root/build/tests/l4_bench}
defines=${DEFINES:-DSR_LANES=4}
passed=0
failed=0

give_up() {
  echo "l4_bench: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Check the tools and inputs
[ -n "${BENCH_SIM:-}" ] || give_up "BENCH_SIM is not set"
for tool in python3 timeout ${BENCH_SIM%% *}; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
for file in "$config" "$root/model/dsr_model_pkg.sv" "$root/tests/l4_bench/queue_tb.sv" "$rtl_dir/row_writer.v" \
            "$rtl_dir/descan_resampler.v"; do
  [ -r "$file" ] || give_up "missing $file"
done
mkdir -p "$out" || give_up "cannot make $out"

# Take the runs from the queue testbench's entry in the configuration
mapfile -t runs < <(python3 - "$config" <<'EOF'
import sys
import tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for bench in config.get("extra_bench", []):
    if bench.get("top") == "queue_tb":
        for plusargs in bench.get("plusargs", []):
            print(plusargs)
EOF
)
[ ${#runs[@]} -gt 0 ] || give_up "no runs of queue_tb in $config"
define_args=()
for define in $defines; do
  define_args+=("+define+$define")
done
echo "l4_bench: RTL in $rtl_dir at $defines, ${#runs[@]} runs in $config"

for index in "${!runs[@]}"; do
  number=$((index + 1))
  if [ -n "${RUNS:-}" ] && [[ " $RUNS " != *" $number "* ]]; then
    continue
  fi
  read -r -a plusargs <<< "${runs[$index]}"
  log=$out/run_$number.log
  start=$(date +%s)
  timeout 300 $BENCH_SIM queue_tb "${define_args[@]}" "$cell_dir"/*.v "$rtl_dir"/*.v "$root/model/dsr_model_pkg.sv" \
    "$root/tests/l4_bench/queue_tb.sv" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  summary=$(grep -E "^queue_tb: .* beats checked" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q "queue_tb ERROR" "$log"; then
    echo "l4_bench: run $number (${runs[$index]}) passed in $seconds s: ${summary#queue_tb: }"
    passed=$((passed + 1))
  else
    echo "l4_bench: run $number (${runs[$index]}) FAILED in $seconds s (exit $status, ${verdict:-no verdict}), log in $log"
    grep -m3 "queue_tb ERROR" "$log" | sed 's/^/l4_bench:   /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
