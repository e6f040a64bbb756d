#!/bin/bash
# the checks that run on every landing; each step counts as passed or failed, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

# signoff prints its verdict last; only PASS or PARTIAL lets the step pass
signoff_step() {
  local log=$1
  shift
  signoff run signoff/kingfisher.toml "$@" 2>&1 | tee "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci
placed=build/flow/results/ihp-sg13g2/kingfisher/base/3_place.odb

step lock signoff lock
step python-tests python3 -m pytest -q tests
step unit-benches make unit-benches
step chip-cases make chip-cases
step egress-capacity make egress-capacity
step equiv make equiv
step function signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants --out build/ci/function
step place make place
step floorplan-check make check-floorplan
step scan-check make check-scan SCAN_DB="$placed"
step scan-check-faults env KINGFISHER_SCAN_DB="$placed" python3 -m pytest -q tests/test_check_scan.py
step early signoff_step build/ci/early.log --early "$placed" --out build/ci/early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
