#!/bin/bash
# the whole chip from a clean checkout to GDS, then the sign-off command and the project's own checks;
# each check counts as passed or failed, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/kingfisher/$variant
mkdir -p build/signoff-logs

# layout, skipped with SIGNOFF_BUILT=1 to judge a build already made from the same flow inputs, for
# example once the hand-off views that it rebuilt have been committed
stages=(synth place cts route eco final gds handoff-tables handoff-views)
if [ "${SIGNOFF_BUILT:-0}" = 1 ]; then
  stages=()
  echo "== build: skipped (SIGNOFF_BUILT=1), judging build/ as it is"
fi
for stage in "${stages[@]}"; do
  echo "== build: make $stage"
  if ! make --no-print-directory "$stage" FLOW_VARIANT="$variant" > "build/signoff-logs/$stage.log" 2>&1; then
    tail -20 "build/signoff-logs/$stage.log"
    echo "signoff: the build stopped in make $stage, so nothing was judged"
    exit 1
  fi
done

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

# the command's verdict is its last line; OPEN means that every miss is on the pending list
# the first run writes runs/signoff.csv, which later runs are held to; a run of record after a change
# that moves the figures is started with SIGNOFF_RECORD=1, and the file is committed
record=()
if [ ! -f runs/signoff.csv ] || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

signoff_step() {
  signoff run signoff/kingfisher.toml -j 8 -D variant="$variant" "${record[@]}" 2>&1 | tee build/signoff-logs/signoff.log
  tail -1 build/signoff-logs/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

step signoff signoff_step
step floorplan make --no-print-directory check-floorplan FLOW_VARIANT="$variant"
step routed-layers make --no-print-directory check-floorplan FLOW_VARIANT="$variant" FLOORPLAN_DB="$results/6_final.odb" FLOORPLAN_ARGS=--final
step scan-chains make --no-print-directory check-scan FLOW_VARIANT="$variant" SCAN_DB="$results/6_final.odb"
step scan-shift make --no-print-directory scan-shift FLOW_VARIANT="$variant" SCAN_NETLIST="$results/6_final.v"
step correlation make --no-print-directory correlate FLOW_VARIANT="$variant" SIGNOFF_TIMING=build/signoff
step macro-pins make --no-print-directory macro-pins FLOW_VARIANT="$variant" SIGNOFF_TIMING=build/signoff
step ram-test make --no-print-directory ram-test FLOW_VARIANT="$variant" RAM_TEST_NETLIST="$results/6_final.v"
step reset-xcheck make --no-print-directory reset-xcheck
step power-bist make --no-print-directory power-bist FLOW_VARIANT="$variant"
step power-groups make --no-print-directory power-groups FLOW_VARIANT="$variant" SIGNOFF_POWER=build/signoff/kingfisher/power
step views make --no-print-directory check-views FLOW_VARIANT="$variant" SIGNOFF_TIMING=build/signoff
step handoff make --no-print-directory handoff FLOW_VARIANT="$variant"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
