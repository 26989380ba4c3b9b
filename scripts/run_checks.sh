#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : run named checks, report each and a total
# ============================================================================
# Usage: run_checks.sh LOG_DIR NAME=COMMAND [NAME=COMMAND ...]
# Every check runs even after a failure. The last line is the usual
# 'N passed, N failed' summary, and the exit code is 1 if any check failed.

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

for entry in "$@"; do
  name=${entry%%=*}
  command=${entry#*=}
  start=$(date +%s)
  echo "=== $name: $command"
  if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log_dir/$name.log"
  fi
  grep -E '^(SIGNOFF|PASS|FAIL|OPEN) ' "$log_dir/$name.log" | tail -8
  echo "=== $name: $result in $(( $(date +%s) - start )) s"
done

if [ "$failed" -ne 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
