#!/usr/bin/env bash
# Compares the stimulus digest of every bench run in two log folders:
#   scripts/compare_digests.sh FOLDER OTHER-FOLDER
# The first holds runs.txt and one log a run, as the bench targets write
# them. The other holds one log a run, named as the bench targets name it
# (NAME.log) or as sign-off's bench check does (run.NAME.log). A run whose
# log or digest line is missing in either folder fails.
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "FAIL: usage: $0 FOLDER OTHER-FOLDER"
  exit 1
fi
first=$1
second=$2
if [[ ! -s $first/runs.txt ]]; then
  echo "FAIL: no run list in $first"
  exit 1
fi

failed=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  other_log=$second/$name.log
  if [[ ! -e $other_log ]]; then
    other_log=$second/run.$name.log
  fi
  left=$(grep -h "^STIMULUS DIGEST" "$first/$name.log" 2>/dev/null | tail -n 1)
  right=$(grep -h "^STIMULUS DIGEST" "$other_log" 2>/dev/null | tail -n 1)
  if [[ -z $left || -z $right ]]; then
    printf "FAIL %-28s digest missing in %s\n" "$name" "$([[ -z $left ]] && echo "$first" || echo "$second")"
    failed=1
  elif [[ $left != "$right" ]]; then
    printf "FAIL %-28s %s\n%-33s %s\n" "$name" "${left#STIMULUS DIGEST }" "" "${right#STIMULUS DIGEST }"
    failed=1
  else
    printf "SAME %-28s %s\n" "$name" "${left#STIMULUS DIGEST }"
  fi
done < "$first/runs.txt"

if ((failed)); then
  echo "FAIL: the two folders differ in stimulus"
  exit 1
fi
echo "PASS: every run has the same stimulus digest in both folders"
