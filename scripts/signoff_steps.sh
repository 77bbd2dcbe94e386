#!/bin/bash
# Release 1.1's configuration is left out: release 1.2 replaces it, and ECO 1's layout is rebuilt here only as
# ECO 2's start. The two whole sign-off runs go one after the other: one run's own process holds about 13 GB,
# and two of them side by side, with the tools they start and a mutant draw, ran the machine (47 GB) out of
# memory. Release 1.0's own checks run beside ECO 2's whole run.
set -u
mkdir -p build/signoff_parts
rm -f build/signoff_parts/*.result

STEP_FOLDER=build/signoff_parts
source scripts/steps.sh

# each part's verdict, or the end of its log
part() {
  step "$1"
  grep -E '^SIGNOFF ' "$STEP_FOLDER/$1.log" || tail -n 3 "$STEP_FOLDER/$1.log"
}

part gds
part eco1-gds
part eco2-gds
part equiv-eco2
part signoff-whole
{ part checks; } &
checks_lane=$!
part signoff-whole-eco2
part checks-eco2
wait $checks_lane

failed=""
for target in gds eco1-gds eco2-gds equiv-eco2 signoff-whole checks signoff-whole-eco2 checks-eco2; do
  if ! step_passed "$target"; then
    failed="$failed $target"
  fi
done
if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every part passed"
