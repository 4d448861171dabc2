#!/bin/bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step function signoff run signoff/bluebell_rb.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step reset-x make sim-reset
step reset-x-test make sim-reset-test
step scan-shift-test make sim-scan-test
step reset-crossings make check-reset-crossings
step reset-crossings-test make check-reset-crossings-test
step make-targets make check-targets
step make-targets-test make check-targets-test
step flow make flow-ci
step scan-shift make sim-scan NETLIST=build/flow/3_1_global_place.v
step early make early
step floorplan-check-test make flow-check-test

echo "CI took $SECONDS s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
