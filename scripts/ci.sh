#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a pass/fail count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
for step in ci-function bench-slice ci-flow ci-early; do
  echo "=== $step"
  if make --no-print-directory "$step" 2>&1 | tee "build/ci/$step.log"; then
    status=${PIPESTATUS[0]}
  else
    status=${PIPESTATUS[0]}
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "FAILED: $step"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
