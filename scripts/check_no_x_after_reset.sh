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

# Any of these fails the check: a reported unknown output, a crash or a
# nonzero exit, or a log without the pass line. Unknown outputs come first,
# since the bench also stops with an error on them.
if grep -q "^UNKNOWN" "$log"; then
  names=$(grep "^UNKNOWN" "$log" | sed 's/^UNKNOWN at [^:]*: //' \
    | awk '{ for (i = 1; i < NF; i += 2) if ($(i + 1) ~ /[xXzZ]/) print $i }' | sort -u | paste -sd ' ')
  first=$(grep -m 1 "^UNKNOWN" "$log" | sed 's/^UNKNOWN at \([^:]*\):.*/\1/')
  echo "FAIL: ${names:-a control output} unknown after reset, first at $first (log $log)"
  grep "^UNKNOWN" "$log" | head -10
  exit 1
fi
if [[ $status -ne 0 ]]; then
  echo "FAIL: the simulation exited with status $status (log $log)"
  grep -E "XCHECK|rror" "$log" | head -20
  exit 1
fi
pass=$(grep "^XCHECK PASS" "$log")
if [[ -z $pass ]]; then
  echo "FAIL: no pass line in $log"
  tail -n 20 "$log"
  exit 1
fi
echo "PASS: $pass"
