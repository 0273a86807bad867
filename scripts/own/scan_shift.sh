#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source "$here/verdict.sh"
own_name=scan-shift
netlist=${1:?netlist}
cells=${2:?cell models}
description=${3:?chain description}
work=$OWN_OUT/scan-shift
mkdir -p "$work"

own_step="chain trace"
own_need "$netlist" "$cells" "$description"
python3 "$here/scan_trace.py" "$netlist" "$description" "$work/chains.txt" > "$work/trace.log" 2>&1 \
  || { cat "$work/trace.log"; own_fail "$(tail -1 "$work/trace.log" | sed 's/^scan trace: //')"; }
cat "$work/trace.log"
trace=$(grep '^TRACE ' "$work/trace.log" | sed 's/^TRACE //')

own_step="gate simulation build"
"$here/gate_sim.sh" "$netlist" "$cells" "${OWN_MODELS:-tb/models}" "$OWN_OUT/gatesim"

own_step="shift simulation"
timeout 1200 vvp -n "$OWN_OUT/gatesim/netlist_sim.vvp" +mode=shift +chains="$work/chains.txt" > "$work/shift.log" 2>&1 \
  || { tail -5 "$work/shift.log"; own_fail "shift simulation stopped, see $work/shift.log"; }
grep -E '^(chain|SHIFT)' "$work/shift.log"
last=$(grep -E '^SHIFT (PASS|FAIL)' "$work/shift.log" | tail -1)
[[ -n $last ]] || own_fail "no verdict in $work/shift.log"
[[ $last == "SHIFT PASS"* ]] || own_fail "${last#SHIFT FAIL }"
own_pass "$trace, every chain reproduced its pattern"
