# make targets with their logs and results in STEP_FOLDER, one at a time or in a lane

step() {
  local target=$1
  local start
  start=$(date +%s)
  echo "=== $target started"
  if make --no-print-directory "$target" > "$STEP_FOLDER/$target.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "$STEP_FOLDER/$target.result"
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "$STEP_FOLDER/$target.result"
    echo "=== $target FAILED in $(( $(date +%s) - start )) s (log $STEP_FOLDER/$target.log)"
  fi
}

lane() {
  for target in "$@"; do
    step "$target"
  done
}

step_passed() {
  [ "$(cut -d' ' -f1 "$STEP_FOLDER/$1.result" 2>/dev/null)" = passed ]
}
