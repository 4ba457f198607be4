#!/usr/bin/env bash
# Sign-off of both levels in both speed grades and the wide derivative
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_FLAGS=${SIGNOFF_FLAGS:---record}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
BUILD=${BUILD:-build}

# Own checks of every build
grade_checks="check-reset-unknowns check-write-back check-scan-hiz_slice check-scan-hiz check-slvt-hiz_slice check-slvt-hiz
  check-hold-area-hiz_slice check-hold-area-hiz check-pins-hiz_slice check-pins-hiz check-spares-hiz_slice check-spares-hiz
  check-flat-timing-func-SS check-flat-timing-func-FF
  check-flat-timing-shift-SS check-flat-timing-shift-FF check-clock-skew-SS check-clock-skew-FF
  check-clock-insertion-SS check-clock-insertion-FF check-slice-latency check-sram-lead boundary-timing
  check-floorplan-hiz_slice check-floorplan-hiz check-floorplan-fails check-hold-area-bad
  check-reset-unknowns-netlist check-apb-cone check-reset-view"
# Bad cases of the checks on the top's cones. They synthesize a changed copy
# of the RTL, which is the same in every build, so the 1.0 GHz build alone runs them.
cone_cases="check-apb-cone-bad check-reset-view-bad"
# The proof of the surviving mutant and the read cycle of the plane evaluator
# that it assumes, with their bad cases. They run on the RTL,
# whose evaluator, resident buffer and slice are the same files in every
# build (the wide derivative changes only the depth bank's SRAM wrapper), so
# the 1.0 GHz build alone runs it.
rtl_checks="check-plane-read check-plane-read-bad prove-plane-mutant prove-plane-mutant-bad"

# Bad cases of the wide derivative's pin and spare checks. They read its final
# layouts and views, which no landing check builds.
wide_cases="check-pins-bad check-spares-bad"

verdicts=()
status=0
mkdir -p "$BUILD/signoff"

# Build every level of every product to GDS and its views, and the bench of the revision
echo "signoff: build started $(date -u +%H:%M:%S)"
if ! make bench-src handoff; then
  echo "signoff: FAIL, the build of the 1.0 GHz hand-off views failed"
  exit 1
fi
if ! make GRADE=1200 handoff; then
  echo "signoff: FAIL, the build of the 1.2 GHz hand-off views failed"
  exit 1
fi
if ! make VARIANT=wide handoff; then
  echo "signoff: FAIL, the build of the wide derivative's hand-off views failed"
  exit 1
fi
echo "signoff: build finished $(date -u +%H:%M:%S)"

# The slices' netlists and layouts must come out byte for byte as in release 1.5
if make --no-print-directory check-released > "$BUILD/signoff/check-released.log" 2>&1; then
  echo "signoff: check-released: pass"
else
  echo "signoff: check-released: FAIL"
  grep -v ': OK$' "$BUILD/signoff/check-released.log" | tail -n 20
  status=1
fi

# Judge each slice before the top that reads its run. The three products
# share no file in these runs, so they go side by side, each run with a
# share of the cores.
judge() {
  local config="$1"
  local log="$BUILD/signoff/$config.log"
  echo "signoff: $config started $(date -u +%H:%M:%S)"
  signoff run "signoff/$config.toml" $SIGNOFF_FLAGS -j "$SIGNOFF_JOBS" > "$log" 2>&1
  local code=$?
  local line
  line=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  echo "$config: ${line:-no verdict, exit $code}" > "$BUILD/signoff/$config.verdict"
  echo "signoff: $config: ${line:-no verdict, exit $code} $(date -u +%H:%M:%S)"
  grep -E '^(FAIL|OPEN|ERROR)' "$log" | head -n 40
  [ "$(echo "$line" | cut -d' ' -f1-2)" = "SIGNOFF PASS" ] && [ $code -eq 0 ]
}

configs="hiz_slice hiz hiz_slice_1200 hiz_1200 hiz_slice_wide hiz_wide"
rm -f "$BUILD"/signoff/*.verdict
pids=()
for product in "hiz_slice hiz" "hiz_slice_1200 hiz_1200" "hiz_slice_wide hiz_wide"; do
  set -- $product
  ( judge "$1" && judge "$2" || { [ -f "$BUILD/signoff/$2.verdict" ] || echo "$2: not run, its slice failed" > "$BUILD/signoff/$2.verdict"; exit 1; } ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for config in $configs; do
  verdicts+=("$(cat "$BUILD/signoff/$config.verdict" 2>/dev/null || echo "$config: no verdict")")
done

# Run the project's own checks of each build on what sign-off wrote
summaries=()
failures=()
for build in 1000 1200 wide; do
  checks="$grade_checks"
  logs="$BUILD/signoff/checks_$build"
  case $build in
    1000) settings="GRADE=1000"; label="at 1000 MHz"; checks="$grade_checks $rtl_checks $cone_cases" ;;
    1200) settings="GRADE=1200"; label="at 1200 MHz" ;;
    wide) settings="VARIANT=wide"; label="of the wide derivative"; checks="$grade_checks $wide_cases" ;;
  esac
  mkdir -p "$logs"
  passed=0
  failed=0
  for check in $checks; do
    if make --no-print-directory $settings "$check" > "$logs/$check.log" 2>&1; then
      passed=$((passed + 1))
      echo "signoff: $check $label: pass"
    else
      failed=$((failed + 1))
      failures+=("$check $label")
      echo "signoff: $check $label: FAIL"
      tail -n 5 "$logs/$check.log"
    fi
  done
  summaries+=("own checks $label: $passed passed, $failed failed")
done

# Summary
printf 'signoff: %s\n' "${verdicts[@]}"
if [ ${#failures[@]} -ne 0 ]; then
  printf 'signoff: own check failed: %s\n' "${failures[@]}"
  status=1
fi
printf 'signoff: %s\n' "${summaries[@]}"
exit $status
