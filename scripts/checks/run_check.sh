#!/bin/bash
# Runs one check under a time limit and leaves exactly one verdict in CHECKS_OUT/NAME.result.
# Usage: run_check.sh NAME SECONDS COMMAND...
set -uo pipefail
name=$1
limit=$2
shift 2
out=${CHECKS_OUT:-build/checks}
result=$out/$name.result
log=$out/$name.log
mkdir -p "$out"
rm -f "$result"

start=$(date +%s)
CHECK_NAME=$name timeout --kill-after=10 "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A verdict counts only from a script that also exited as it said
verdict=$(grep -E "^CHECK $name (PASS|FAIL) " "$log" | tail -n 1)
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  verdict="CHECK $name FAIL - time-out after $limit s"
elif [ -z "$verdict" ]; then
  verdict="CHECK $name FAIL - no verdict (exit status $status), see $log"
elif [ $status -ne 0 ] && [[ $verdict == "CHECK $name PASS "* ]]; then
  verdict="CHECK $name FAIL - exit status $status after a pass, see $log"
fi

echo "$verdict" > "$result"
echo "run time $seconds s" >> "$log"
printf '%s  [%d s]\n' "$verdict" "$seconds"
[[ $verdict == "CHECK $name PASS "* ]]
