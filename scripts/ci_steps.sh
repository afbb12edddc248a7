#!/usr/bin/env bash
# Run the CI steps and count them
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

# Run one step, keep its log, and print its verdict
run_step() {
  local name="$1"
  shift
  local start=$(date +%s)
  echo "ci: step $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "ci: step $name FAILED in $(( $(date +%s) - start )) s; last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

for step in ${CI_STEPS}; do
  run_step "$step" make --no-print-directory "$step"
done

if [ -n "$failed_names" ]; then
  echo "ci: failed steps:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
