#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Run one step, keep its log, and show the log's end when it fails
step() {
  local name=$1
  shift
  echo "ci: $name started at $(date +%H:%M:%S)"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "ci: $name passed at $(date +%H:%M:%S)"
    echo pass > "$LOGS/$name.status"
  else
    echo "ci: $name FAILED at $(date +%H:%M:%S); end of $LOGS/$name.log:"
    tail -40 "$LOGS/$name.log" | sed 's/^/    /'
    echo fail > "$LOGS/$name.status"
  fi
}

# Check the sources, the model, the bench and the mutants
verification() {
  step model make --no-print-directory model-test
  step lock signoff lock
  step bench make --no-print-directory bench
  step latency make --no-print-directory check-latency check-latency-bad BENCH_RUNS="$PWD/build/signoff-runs/bench"
  step mutants make --no-print-directory mutants
  step coverage make --no-print-directory coverage
  step eco-bench make --no-print-directory eco-bench
  step eco-latency make --no-print-directory check-latency check-latency-bad BENCH_RUNS="$PWD/build/signoff-runs/eco-bench" \
    BENCH_DESIGN=eco/design.json BENCH_LIMITS=signoff/vpc_eco.limits.toml
  step eco-coverage make --no-print-directory eco-coverage
}

# Take the design through global placement and hold it to its floorplan and constraints
layout() {
  step flow make --no-print-directory ci-flow
  if [ "$(cat "$LOGS/flow.status")" != pass ]; then
    for name in floorplan floorplan-faults early; do
      echo "ci: $name not run, because the flow failed"
      echo fail > "$LOGS/$name.status"
    done
    return
  fi
  step floorplan make --no-print-directory check-floorplan FLOW_VARIANT=lanes2_ci

  # Run the fault copies beside the early sign-off run, which both read the placed design
  step floorplan-faults make --no-print-directory check-floorplan-faults FLOW_VARIANT=lanes2_ci &
  step early make --no-print-directory early FLOW_VARIANT=lanes2_ci &
  wait
}

verification &
verification_pid=$!
layout &
layout_pid=$!
wait $verification_pid
wait $layout_pid

# Show the figures that the steps measured
grep -h "^figures:\|fail \|survivor" "$LOGS"/bench.log "$LOGS"/mutants.log "$LOGS"/coverage.log "$LOGS"/eco-bench.log "$LOGS"/eco-coverage.log 2>/dev/null | sed 's/^/ci: /'
grep -h "^PASS\|^FAIL\|^N/A" "$LOGS"/floorplan.log 2>/dev/null | sed 's/^/ci: floorplan /'

passed=$(grep -l pass "$LOGS"/*.status 2>/dev/null | wc -l)
failed=$(grep -l fail "$LOGS"/*.status 2>/dev/null | wc -l)
expected=13
missing=$((expected - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "ci: $missing steps left no verdict"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
