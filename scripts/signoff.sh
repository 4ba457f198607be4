#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_FLAGS=${SIGNOFF_FLAGS:---record}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
BUILD=${BUILD:-build}

own_checks="check-reset-unknowns check-write-back check-scan-hiz_slice check-scan-hiz check-slvt-hiz_slice check-slvt-hiz
  check-hold-area-hiz_slice check-hold-area-hiz check-pins-hiz_slice check-pins-hiz check-spares-hiz_slice check-spares-hiz
  check-flat-timing-func-SS check-flat-timing-func-FF
  check-flat-timing-shift-SS check-flat-timing-shift-FF check-clock-skew-SS check-clock-skew-FF
  check-clock-insertion-SS check-clock-insertion-FF check-slice-latency check-sram-lead
  check-eco-flat-timing-func-SS check-eco-flat-timing-func-FF check-eco-flat-timing-shift-SS
  check-eco-flat-timing-shift-FF check-eco-scan check-eco-reset-unknowns"

verdicts=()
status=0
mkdir -p "$BUILD/signoff"

# Build every level to GDS and its views, and the revision's synthesis
echo "signoff: build started $(date -u +%H:%M:%S)"
if ! make handoff synth-hiz_eco; then
  echo "signoff: FAIL, the build of the hand-off views failed"
  exit 1
fi
echo "signoff: build finished $(date -u +%H:%M:%S)"

# Judge the slice, then the top and its revision on the slice's run
for level in hiz_slice hiz hiz_eco; do
  log="$BUILD/signoff/$level.log"
  echo "signoff: $level started $(date -u +%H:%M:%S)"
  signoff run "signoff/$level.toml" $SIGNOFF_FLAGS -j "$SIGNOFF_JOBS" > "$log" 2>&1
  code=$?
  line=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  verdict=$(echo "$line" | cut -d' ' -f1-2)
  verdicts+=("$level: ${line:-no verdict, exit $code}")
  echo "signoff: $level: ${line:-no verdict, exit $code}"
  grep -E '^(FAIL|OPEN|ERROR)' "$log" | head -n 40
  if [ "$verdict" != "SIGNOFF PASS" ] || [ $code -ne 0 ]; then
    status=1
  fi
done

# Run the project's own checks on what sign-off wrote
passed=0
failed=0
failures=()
for check in $own_checks; do
  if make --no-print-directory "$check" > "$BUILD/signoff/$check.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $check: pass"
  else
    failed=$((failed + 1))
    failures+=("$check")
    echo "signoff: $check: FAIL"
    tail -n 5 "$BUILD/signoff/$check.log"
  fi
done

# Summary
printf 'signoff: %s\n' "${verdicts[@]}"
if [ $failed -ne 0 ]; then
  printf 'signoff: own check failed: %s\n' "${failures[@]}"
  status=1
fi
echo "signoff: own checks $passed passed, $failed failed"
exit $status
