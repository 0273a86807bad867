#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source "$here/verdict.sh"
own_name=bist-netlist
netlist=${1:?netlist}
cells=${2:?cell models}
model_dir=${3:-tb/models}
work=$OWN_OUT/bist-netlist
mkdir -p "$work"

own_step="gate simulation build"
own_need "$netlist" "$cells"
"$here/gate_sim.sh" "$netlist" "$cells" "$model_dir" "$OWN_OUT/gatesim"

own_step="self-test simulation"
timeout 600 vvp -n "$OWN_OUT/gatesim/netlist_sim.vvp" +mode=bist \
  > "$work/bist.log" 2>&1 \
  || { tail -5 "$work/bist.log"; own_fail "self-test simulation stopped, see $work/bist.log"; }
grep -E '^(bist_done|BIST)' "$work/bist.log"
last=$(grep -E '^BIST (PASS|FAIL)' "$work/bist.log" | tail -1)
[[ -n $last ]] || own_fail "no verdict in $work/bist.log"
[[ $last == "BIST PASS"* ]] || own_fail "${last#BIST FAIL }"
own_pass "bist_fail 0, ${last#BIST PASS }"
