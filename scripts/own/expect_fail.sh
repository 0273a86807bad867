#!/usr/bin/env bash
set -uo pipefail
fault=${1:?fault name}
expected=${2:?expected reason}
shift 2
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^OWN (PASS|FAIL) ' "$log" | tail -1)
rm -f "$log"
if [[ $status -eq 0 || $verdict != "OWN FAIL "* ]]; then
  echo "OWN FAIL faults $fault was not rejected (exit $status, ${verdict:-no verdict})"
  exit 1
fi
if [[ $verdict != *"$expected"* ]]; then
  echo "OWN FAIL faults $fault failed for another reason: $verdict"
  exit 1
fi
echo "fault $fault rejected: $verdict"
