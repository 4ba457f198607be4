#!/bin/bash
# Protocol model run

set -o pipefail

model=$1
build=$2
mutant=${3:-0}
scope=${4:-}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

name=$(basename "$model" .m)
if [ -n "$scope" ]; then
  name=${name}_scope$scope
fi
if [ "$mutant" != 0 ]; then
  name=${name}_mutant$mutant
fi
mkdir -p "$build"

# Set the fault constant in a copy of the model
if ! grep -q '^  MUTANT: 0;$' "$model"; then
  echo "model: $name: no MUTANT constant in $model"
  exit 1
fi
if [ -n "$scope" ] && ! grep -q '^  SCOPE: [0-9]*;$' "$model"; then
  echo "model: $name: no SCOPE constant in $model"
  exit 1
fi
sed -e "s/^  MUTANT: 0;\$/  MUTANT: $mutant;/" \
  -e "${scope:+s/^  SCOPE: [0-9]*;\$/  SCOPE: $scope;/}" "$model" > "$build/$name.m"

# Generate and compile the verifier
echo "model: $name: generating the verifier"
rumur --threads "$threads" --deadlock-detection stuck --set-capacity 1073741824 \
  --output "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Run it under the time limit
echo "model: $name: checking, limit ${limit}s"
start=$(date +%s)
timeout "$limit" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
  echo "model: $name: FAIL, stopped at the ${limit}s limit"
  exit 1
fi

if [ "$mutant" = 0 ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$build/$name.log" && [ -n "$summary" ]; then
    echo "model: $name: PASS, $summary (${seconds}s wall)"
    exit 0
  fi
  echo "model: $name: FAIL, exit $status, see $build/$name.log"
  grep -E 'failed|error|deadlock' "$build/$name.log" | head -5
  exit 1
fi

# A mutant passes when the verifier ends on an error of the model
reason=$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|read of undefined|out of range' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')
if [ "$status" != 0 ] && [ -n "$reason" ]; then
  echo "model: $name: caught, $reason (${seconds}s)"
  exit 0
fi
echo "model: $name: SURVIVED, exit $status, see $build/$name.log"
exit 1
