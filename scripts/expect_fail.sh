#!/bin/sh
# usage: expect_fail.sh NAME LOG PATTERN COMMAND...
name=$1
log=$2
pattern=$3
shift 3
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "BLIND $name: the check passed on its bad input ($log)"
  exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
  echo "BLIND $name: the check failed without reporting '$pattern' ($log)"
  tail -3 "$log"
  exit 1
fi
echo "caught $name: $(grep -m1 -- "$pattern" "$log" | sed 's/^ *//')"
