#!/usr/bin/env bash
# Run the CI steps in parallel groups and count them
#
# CI_GROUPS holds groups separated by ';', each a list of steps separated by
# ','. The groups run side by side; the steps of a group run in order, so a
# step that needs another's results stands after it in the same group. Every
# step runs to its end whatever the others do, and a step whose group stops
# before it counts as failed.
set -uo pipefail

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
start_all=$(date +%s)

# Run one step, keep its log and its verdict
run_step() {
  local name="$1"
  local start=$(date +%s)
  echo "ci: step $name started"
  if make --no-print-directory "$name" >"$log_dir/$name.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" >"$log_dir/$name.result"
    echo "ci: step $name passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" >"$log_dir/$name.result"
    echo "ci: step $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Start the groups
IFS=';' read -r -a groups <<<"${CI_GROUPS}"
all_steps=()
for group in "${groups[@]}"; do
  IFS=',' read -r -a steps <<<"$(echo "$group" | tr -d ' ')"
  all_steps+=("${steps[@]}")
  (
    for step in "${steps[@]}"; do
      run_step "$step"
    done
  ) &
done
wait

# Count the verdicts
passed=0
failed=0
failed_names=""
for step in "${all_steps[@]}"; do
  verdict="missing"
  if [ -f "$log_dir/$step.result" ]; then
    verdict=$(cut -d' ' -f1 "$log_dir/$step.result")
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $step"
    echo "ci: step $step $verdict; last lines of $log_dir/$step.log:"
    tail -n 30 "$log_dir/$step.log" 2>/dev/null | sed 's/^/    /'
  fi
done

if [ -n "$failed_names" ]; then
  echo "ci: failed steps:$failed_names"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start_all )) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
