#!/usr/bin/env bash
# runs every CI step, even after a failure, and prints the count of each
set -u
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "function"
  "eco-function"
  "grade-function"
  "floorplan-cases"
  "views-cases"
  "driver-cases"
  "leakage-cases"
  "compare-cases"
  "hold-cases"
  "grade-cases"
  "base-ci-flow"
  "base-equiv"
  "base-early"
  "base-fpcheck"
  "base-reset-sim"
  "base-scan-sim"
  "crossing-sim"
  "directed-sim"
  "directed-cases"
  "fix-function"
  "fix-equiv"
  "rows32-function"
  "rows32-ci-flow"
  "rows32-equiv"
  "rows32-early"
  "rows32-fpcheck"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
