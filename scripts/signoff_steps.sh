#!/bin/bash
# a clean checkout to GDS, the equivalence proof of the final netlist, then the whole sign-off run, the own
# checks and the comparison of the rebuilt base layers with the committed digest; every part runs even when
# one before it failed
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
part equiv-final
part signoff-whole
part checks
part base-digest-check

failed=""
for target in gds equiv-final signoff-whole checks base-digest-check; do
  if ! step_passed "$target"; then
    failed="$failed $target"
  fi
done
if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every part passed"
