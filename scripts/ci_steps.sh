#!/bin/bash
# landing checks in lanes: the function checks need no layout and run beside the flow; the checks of the
# placed design start once placement is done, those of the routed design and ECO 1 once the flow has finished;
# every step runs even when an earlier one failed, and the last line counts them
set -u
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local target=$1
  local start
  start=$(date +%s)
  echo "=== $target started"
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "build/ci/$target.result"
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "build/ci/$target.result"
    echo "=== $target FAILED in $(( $(date +%s) - start )) s (log build/ci/$target.log)"
  fi
}

lane() {
  for target in "$@"; do
    step "$target"
  done
}

# function checks beside the flow
lane ci-function ci-function-eco1 &
function_lane=$!

# the flow, with the placed checks beside its later stages; once it has finished, the gate on the routed
# design, the bad inputs, the equivalence proof and ECO 1 run side by side
step ci-place
lane ci-early ci-floorplan &
placed_lane=$!
step ci-finish
lane ci-flow &
gate_lane=$!
lane check-bad-inputs gate-bad-input &
routed_lane=$!
lane ci-eco1 ci-eco1-equiv eco1-bad-input &
eco_lane=$!
step ci-equiv

wait $function_lane $placed_lane $gate_lane $routed_lane $eco_lane

passed=0
failed=0
for target in ci-function ci-function-eco1 ci-place ci-early ci-floorplan ci-finish ci-flow check-bad-inputs gate-bad-input \
  ci-equiv ci-eco1 ci-eco1-equiv eco1-bad-input; do
  result=$(cut -d' ' -f1 "build/ci/$target.result" 2>/dev/null || echo missing)
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $target: ${result}, last lines of build/ci/$target.log"
    tail -n 40 "build/ci/$target.log" 2>/dev/null
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
