#!/bin/bash
# Release 1.0's layout is signed off beside the ECO lane, since nothing in that lane reads its sign-off run.
# Release 1.1's configuration is left out: release 1.2 replaces it, and ECO 1's layout is rebuilt here only
# as ECO 2's start.
set -u
mkdir -p build/signoff_parts
rm -f build/signoff_parts/*.result

part() {
  local target=$1
  local start
  start=$(date +%s)
  echo "=== $target started"
  if make --no-print-directory "$target" > "build/signoff_parts/$target.log" 2>&1; then
    echo passed > "build/signoff_parts/$target.result"
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    echo FAILED > "build/signoff_parts/$target.result"
    echo "=== $target FAILED in $(( $(date +%s) - start )) s (log build/signoff_parts/$target.log)"
  fi
  grep -E '^SIGNOFF ' "build/signoff_parts/$target.log" || tail -n 3 "build/signoff_parts/$target.log"
}

lane() {
  for target in "$@"; do
    part "$target"
  done
}

part gds
lane signoff-whole checks &
base_lane=$!
lane eco1-gds eco2-gds equiv-eco2 signoff-whole-eco2 checks-eco2 &
eco_lane=$!
wait $base_lane $eco_lane

failed=""
for target in gds signoff-whole checks eco1-gds eco2-gds equiv-eco2 signoff-whole-eco2 checks-eco2; do
  if [ "$(cat "build/signoff_parts/$target.result" 2>/dev/null)" != passed ]; then
    failed="$failed $target"
  fi
done
if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every part passed"
