#!/bin/bash
# runs each make target of the landing checks in turn, so one failure does not hide the others
set -u
passed=0
failed=0
failed_names=""
mkdir -p build/ci

for target in "$@"; do
  start=$(date +%s)
  echo "=== $target"
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
    tail -n 40 "build/ci/$target.log"
    echo "=== $target FAILED in $(( $(date +%s) - start )) s (log build/ci/$target.log)"
  fi
done

if [ $failed -gt 0 ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
