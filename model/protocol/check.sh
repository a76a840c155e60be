#!/bin/sh
# Protocol model run

set -u
model=$1
fault=$2
deadlock=$3
expect=$4

build=${BUILD:-../../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
name=$(basename "$model" .m)
run=$build/$name.$fault.$deadlock

fail() {
    echo "FAIL $name $fault: $1"
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur not found"
mkdir -p "$build" || fail "cannot create $build"

# Select the variant
sed "s/^  FAULT : FAULT_NONE;/  FAULT : $fault;/" "$model" > "$run.m" || fail "cannot write $run.m"
grep -q "^  FAULT : $fault;" "$run.m" || fail "no FAULT line in $model"

# Generate and compile the verifier
echo "model $name, variant $fault, deadlock detection $deadlock"
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$run.c" "$run.m" || fail "rumur failed"
cc -O2 -mcx16 -o "$run" "$run.c" -lpthread || fail "compiler failed"

# Run it under the time limit
start=$(date +%s)
timeout "$time_limit" "$run" > "$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$run.log" | tail -n 1)
[ "$status" -eq 124 ] && fail "time limit of $time_limit s reached, see $run.log"

# Compare with the expected outcome
if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] || fail "verifier reported an error, see $run.log"
    grep -q 'No error found' "$run.log" || fail "no verdict in $run.log"
    grep 'cover "' "$run.log" | sed 's/^[[:space:]]*/  /'
    grep -q 'cover ".*" not hit' "$run.log" && fail "a cover was never hit"
    echo "PASS $name: $states in $seconds s"
else
    [ "$status" -ne 0 ] || fail "expected \"$expect\" but no error was found"
    grep -q "$expect" "$run.log" || fail "expected \"$expect\", see $run.log"
    echo "FAILS AS EXPECTED $name $fault: $expect ($states, $seconds s)"
fi
