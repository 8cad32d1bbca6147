#!/usr/bin/env bash
# Runs a four-state simulation of the X-check bench and judges its log:
#   scripts/check_no_x_after_reset.sh LOG SIMULATOR-COMMAND...
# The command comes from the make include of the simulator, so that this
# script names no tool.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "FAIL: usage: $0 LOG COMMAND..."
  exit 1
fi
log=$1
shift
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

# Any of these fails the check: a crash or a nonzero exit, a reported
# unknown output, or a log without the pass line.
if [[ $status -ne 0 ]]; then
  echo "FAIL: the simulation exited with status $status (log $log)"
  grep -E "UNKNOWN|XCHECK|rror" "$log" | head -20
  exit 1
fi
if grep -q "^UNKNOWN" "$log"; then
  echo "FAIL: unknown control outputs after reset (log $log)"
  grep "^UNKNOWN" "$log" | head -10
  exit 1
fi
pass=$(grep "^XCHECK PASS" "$log")
if [[ -z $pass ]]; then
  echo "FAIL: no pass line in $log"
  tail -n 20 "$log"
  exit 1
fi
echo "PASS: $pass"
