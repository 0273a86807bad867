#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source "$here/verdict.sh"
own_name=slvt-share
odb=${1:?odb}
work=$OWN_OUT/slvt-share
mkdir -p "$work"

own_step="count"
own_need "$odb"
status=0
OWN_ODB=$odb openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/slvt_share.tcl" > "$work/count.log" 2>&1 \
  || status=$?
grep -E '^(standard cells|SLVT )' "$work/count.log" || true
last=$(grep -E '^SLVT (PASS|FAIL)' "$work/count.log" | tail -1)
[[ -n $last ]] || { tail -5 "$work/count.log"; own_fail "no verdict from openroad, see $work/count.log"; }
[[ $last == "SLVT PASS"* ]] || own_fail "${last#SLVT FAIL }"
[[ $status -eq 0 ]] || own_fail "openroad ended with exit $status, see $work/count.log"
own_pass "SLVT ${last#SLVT PASS }"
