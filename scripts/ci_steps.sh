#!/bin/bash
# landing checks in lanes: the function checks need no layout and start at once; the checks of the placed design
# start once placement is done, those of the routed design once the flow has finished; every step runs even when
# an earlier one failed, and the last line counts them
set -u
mkdir -p build/ci
rm -f build/ci/*.result

STEP_FOLDER=build/ci
source scripts/steps.sh

# function checks beside the flow
lane ci-function &
function_lane=$!

# the flow, with the placed checks beside its later stages; once it has finished, the gate on the routed
# design, the bad inputs and the equivalence proof run side by side
step ci-place
lane ci-early ci-floorplan &
placed_lane=$!
step ci-finish
lane ci-flow check-crossing-bounds check-e1-loop &
gate_lane=$!
lane check-bad-inputs gate-bad-input base-digest-bad-input &
routed_lane=$!
lane eco-bad-input eco-digest-bad-input &
eco_lane=$!
step ci-equiv

wait $function_lane $placed_lane $gate_lane $routed_lane $eco_lane

passed=0
failed=0
for target in ci-function ci-place ci-early ci-floorplan ci-finish ci-flow check-crossing-bounds check-e1-loop check-bad-inputs \
  gate-bad-input base-digest-bad-input eco-bad-input eco-digest-bad-input ci-equiv; do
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
