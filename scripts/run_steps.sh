#!/bin/bash
# Step runner for CI
# Usage: run_steps.sh NAME COMMAND [NAME COMMAND ...]
set -u
passed=0
failed=0
failures=""
mkdir -p build/ci
while [ $# -ge 2 ]; do
  name="$1"
  command="$2"
  shift 2
  echo "=== step $name: $command"
  start=$(date +%s)
  if bash -o pipefail -c "$command" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== step $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== step $name FAILED in $(( $(date +%s) - start )) s; last lines:"
  fi
  tail -n 25 "build/ci/$name.log"
done
if [ $failed -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
