#!/usr/bin/env bash
# Runs every continuous-integration step, even after a failure, and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# CI has the machine to itself, so the sign-off runs take more cores; the
# layout keeps its pinned count so that its results repeat.
export SIGNOFF_CORES=8

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# A later step reads what an earlier one built, so a failed build fails
# the steps after it as well.
# The function checks of release 1.0, of the ECO and of release 1.2 run
# side by side, each on 5 cores.
step function make -j 3 --output-sync=target function eco-function lp-function SIGNOFF_CORES=5
step synthesis make syn
step placement make place
step floorplan_cases make floorplan-check-cases
step equivalence make equiv
step early make early

grep -h "^SIGNOFF\|^PASS\|^FAIL\|^figures" build/ci/function.log build/ci/early.log 2>/dev/null | sed 's/^/    /'
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
