#!/bin/bash
# Proof of the saturating counters
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
cell_dir=$(cd "${CELL_DIR:-$root/model/cells}" && pwd)
wrapping=${WRAPPING_REGS:-$root/rtl/release_1_1/apb_regs.v}
out=${OUT_DIR:-$root/build/tests/counters}
limit=${PROOF_SECONDS:-600}

for tool in sby yosys yosys-abc z3; do
  if ! command -v $tool > /dev/null; then
    echo "counters: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "$rtl_dir/apb_regs.v" "$wrapping"; do
  if [ ! -f "$file" ]; then
    echo "counters: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Write a job on one register file
write_job() {
  local folder=$1
  local regs=$2
  mkdir -p "$folder"
  cat > "$folder/counters.sby" <<JOB
[tasks]
prove
cover

[options]
prove: mode prove
prove: aigsmt z3
cover: mode cover
cover: depth 8
multiclock on

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top apb_regs_counters apb_regs_counters.sv apb_regs.v sync_bit.v sync_handshake.v clock_gate.v ICGx2_ASAP7_75t_L.v
prep -top apb_regs_counters

[files]
$root/tests/counters/apb_regs_counters.sv
apb_regs.v $regs
$rtl_dir/sync_bit.v
$rtl_dir/sync_handshake.v
$rtl_dir/clock_gate.v
$cell_dir/ICGx2_ASAP7_75t_L.v
JOB
}

# Run one task and set result to PASS, FAIL or another word
run_task() {
  local folder=$1
  local task=$2
  local log="$folder/$task.log"
  local start=$(date +%s)
  (cd "$folder" && timeout "$limit" sby -f counters.sby $task) > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  grep -E "Assert failed|Unreached|Reached cover" "$log" | sed 's/^.*##  *[0-9:]*  */counters:   /' | head -12
  result=$(grep -o "DONE ([A-Z]*" "$log" | tail -1 | sed 's/DONE (//')
  [ $status -eq 124 ] && result=TIMEOUT
  result=${result:-ERROR}
  echo "counters: $task ended in $result after $seconds s (exit $status)"
}

passed=0
failed=0

# Prove and cover the current counters
write_job "$out/current" "$rtl_dir/apb_regs.v"
for task in prove cover; do
  echo "counters: $task on $rtl_dir/apb_regs.v"
  run_task "$out/current" $task
  if [ "$result" = PASS ]; then
    echo "counters: $task passed"
    passed=$((passed + 1))
  else
    echo "counters: $task FAILED, log in $out/current/$task.log"
    failed=$((failed + 1))
  fi
done

# Catch the wrapping counters of release 1.1
# This proof must end in FAIL at the hold of a full count, so that every run
# shows the check catching a wrapping counter. An error or time-out fails.
write_job "$out/wrapping" "$wrapping"
echo "counters: prove on $wrapping, which must fail"
run_task "$out/wrapping" prove
if [ "$result" = FAIL ] && grep -q "Assert failed.*held_full" "$out/wrapping/prove.log"; then
  echo "counters: wrapping counter caught"
  passed=$((passed + 1))
else
  echo "counters: wrapping counter NOT caught (${result}), log in $out/wrapping/prove.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
