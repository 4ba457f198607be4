#!/bin/bash
# Formal proof run

set -o pipefail

sby_file=$1
task=$2
build=$3
expected=${4:-PASS}

name=$(basename "$sby_file" .sby)_$task
mkdir -p "$build"
work=$(realpath "$build")/$name

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "proof: $name: FAIL, $tool not found"
    exit 1
  fi
done

# Run the task from the folder of its file, where its sources are named
echo "proof: $name: running sby, expecting $expected"
(cd "$(dirname "$sby_file")" && sby -f -d "$work" "$(basename "$sby_file")" "$task") > "$work.log" 2>&1
if [ ! -f "$work/status" ]; then
  echo "proof: $name: FAIL, sby wrote no status (see $work.log)"
  exit 1
fi
grep -E 'summary:|Temporal induction|BMC failed|Assert failed|DONE' "$work/logfile.txt" | sed -e 's/^SBY *[0-9:]* \[[^]]*\] /proof: /'

# Take only the answer that was asked for. UNKNOWN, TIMEOUT and ERROR never pass.
status=$(awk 'NR == 1 {print $1}' "$work/status")
if [ "$status" != "$expected" ]; then
  echo "proof: $name: FAIL, sby answered ${status:-nothing} where $expected was expected"
  exit 1
fi
echo "proof: $name: $status as expected"
