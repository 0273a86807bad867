#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source "$here/verdict.sh"
own_name=trace-case
cases=tests/cases
description=${1:-$cases/scan_small_chains.txt}
work=$OWN_OUT/trace-case
mkdir -p "$work"

# The small case inverts between flops, so its polarity differs from its length parity.
own_step="trace"
own_need "$cases/scan_small.v" "$description" "$cases/scan_small_expected.txt"
python3 "$here/scan_trace.py" --chains 2 --spread 0.5 "$cases/scan_small.v" "$description" \
  "$work/chains.txt" > "$work/trace.log" 2>&1 \
  || { cat "$work/trace.log"; own_fail "$(tail -1 "$work/trace.log" | sed 's/^scan trace: //')"; }

own_step="compare"
grep -v '^#' "$work/chains.txt" | diff - "$cases/scan_small_expected.txt" > "$work/diff.txt" \
  || { cat "$work/diff.txt"; own_fail "table differs from $cases/scan_small_expected.txt"; }
own_pass "2 chains traced through an inverter and a buffer, as expected"
