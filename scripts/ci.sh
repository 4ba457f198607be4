#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and tally it
step() {
  local name="$1"
  shift
  echo "ci: $name: start $(date -u +%H:%M:%S)"
  if "$@"; then
    echo "ci: $name: pass"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Hold a sign-off run to a partial or better verdict
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 40 "$out.log"
  [ $status -eq 0 ] && tail -n 1 "$out.log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Start a check in the background, and tally it when the rest has run
background_names=()
background_pids=()
background_step() {
  local name="$1"
  shift
  local index=${#background_names[@]}
  echo "ci: $name: start in the background $(date -u +%H:%M:%S)"
  ( "$@" > "build/ci/background_$index.out" 2>&1 ) &
  background_names+=("$name")
  background_pids+=($!)
}

finish_background() {
  local index
  for index in "${!background_names[@]}"; do
    step "${background_names[$index]}" wait_background "$index"
  done
}

wait_background() {
  wait "${background_pids[$1]}"
  local status=$?
  cat "build/ci/background_$1.out"
  return $status
}

mkdir -p build/ci

# The function checks run beside the layout steps, since they share no file
# with them and each takes several minutes
step "bench and model of the revision" make bench-src
background_step "function hiz_slice" signoff_step build/ci/hiz_slice.function signoff/hiz_slice.toml --only "$CI_FUNCTION_CHECKS"
background_step "function hiz" signoff_step build/ci/hiz.function signoff/hiz.toml --only "$CI_FUNCTION_CHECKS"

step "slice through global placement" make ci-place
step "equivalence of the placed slice netlist" make ci-equivalence
step "floorplan and scan targets" make check-floorplan
step "floorplan check refuses a turned macro" make check-floorplan-fails-hiz_slice
step "early hiz_slice" signoff_step build/ci/hiz_slice.early signoff/hiz_slice.toml --early build/hiz_slice/3_global_place.def
step "synthesis of the top" make synth-hiz
step "early hiz" signoff_step build/ci/hiz.early signoff/hiz.toml --early build/hiz/synth/1_synth.v

# The 1.2 GHz grade
step "design descriptions of the grade and the derivative" python3 scripts/grade_design.py --check

# Lock and design of both grade configurations. The design check runs beside
# the lock, because a run whose lock has no copy to compare judges nothing
# and fails.
step "lock hiz_slice_1200" signoff_step build/ci/hiz_slice_1200.lock signoff/hiz_slice_1200.toml --only lock,design
step "lock hiz_1200" signoff_step build/ci/hiz_1200.lock signoff/hiz_1200.toml --only lock,design
step "1.2 GHz slice through global placement" make GRADE=1200 ci-place
step "early hiz_slice_1200" signoff_step build/ci/hiz_slice_1200.early signoff/hiz_slice_1200.toml \
  --early build/hiz_slice_1200/3_global_place.def
step "synthesis of the 1.2 GHz top" make GRADE=1200 synth-hiz_1200
step "early hiz_1200" signoff_step build/ci/hiz_1200.early signoff/hiz_1200.toml --early build/hiz_1200/synth/1_synth.v

# The wide derivative, at 1.0 GHz
step "lock hiz_slice_wide" signoff_step build/ci/hiz_slice_wide.lock signoff/hiz_slice_wide.toml --only lock,design
step "lock hiz_wide" signoff_step build/ci/hiz_wide.lock signoff/hiz_wide.toml --only lock,design
step "wide slice through global placement" make VARIANT=wide ci-place
step "floorplan and scan targets of the wide slice" make VARIANT=wide check-floorplan
step "floorplan check refuses a mirrored depth macro" make VARIANT=wide check-floorplan-fails-hiz_slice
step "early hiz_slice_wide" signoff_step build/ci/hiz_slice_wide.early signoff/hiz_slice_wide.toml \
  --early build/hiz_slice_wide/3_global_place.def
step "synthesis of the wide top" make VARIANT=wide synth-hiz_wide
step "early hiz_wide" signoff_step build/ci/hiz_wide.early signoff/hiz_wide.toml --early build/hiz_wide/synth/1_synth.v

finish_background

if [ $failed -ne 0 ]; then
  printf 'ci: failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
