#!/bin/bash
# Proof that the row writer never writes a discarded word
#
# Runs the open formal tools (SymbiYosys with Yosys's read_slang). RTL_DIR and
# CELL_DIR may point at other sources, OUT_DIR takes the work folders. The
# proof and the cover run must both end in PASS; an error, a time-out or an
# undecided proof is a failure.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
cell_dir=$(cd "${CELL_DIR:-$root/model/cells}" && pwd)
out=${OUT_DIR:-$root/build/tests/discard}
limit=${PROOF_SECONDS:-900}

for tool in sby yosys yosys-abc yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "discard: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out"

# Write the job with the chosen sources
cat > "$out/discard.sby" <<JOB
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top row_writer_discard row_writer_discard.sv row_writer.v clock_gate.v ICGx2_ASAP7_75t_L.v
prep -top row_writer_discard

[files]
$root/tests/discard/row_writer_discard.sv
$rtl_dir/row_writer.v
$rtl_dir/clock_gate.v
$cell_dir/ICGx2_ASAP7_75t_L.v
JOB

passed=0
failed=0
for task in prove cover; do
  echo "discard: $task running on $rtl_dir"
  start=$(date +%s)
  (cd "$out" && timeout "$limit" sby -f discard.sby $task) > "$out/$task.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "failed assertion|Unreached|Reached cover" "$out/$task.log" | sed 's/^SBY [0-9:]* //' | head -10
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "discard: $task passed in $seconds s"
    passed=$((passed + 1))
  else
    result=$(grep -o "DONE ([A-Z]*" "$out/$task.log" | tail -1)
    echo "discard: $task FAILED in $seconds s (exit $status, ${result:-no result}), log in $out/$task.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
