#!/usr/bin/env bash
# Clock insertion and skew at every register and SRAM clock pin against the
# clock tree row of the plan's Timing budgets, on a routed database with
# extracted parasitics.
#   clock_budget.sh ODB [SPEF]       measure; without SPEF, extract it first
#   clock_budget.sh --extract ODB SPEF   extract only
# The budgets hold at SS; TT and FF are measured and reported alone.
# OWN_CLOCK_CORNERS names the corners to measure (default "SS TT FF").
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source "$here/verdict.sh"
own_name=clock-budget
work=$OWN_OUT/clock-budget
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=$root/flow
sdc=${OWN_SDC:-$root/constraints/func.sdc}
limit=${OWN_CLOCK_TIMEOUT:-1800}

# BUDGETS
# "About 300 ps" is read as 300 ps with one skew budget (50 ps) either way.
mean_low=250
mean_high=350
skew_limit=50
port_limit=30

extract() {
  local odb=$1 spef=$2
  own_step="extraction"
  own_need "$odb" "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"
  command -v openroad > /dev/null || own_fail "missing tool openroad"
  mkdir -p "$(dirname "$spef")"
  rm -f "$spef"
  local status=0
  OWN_ODB=$odb OWN_SPEF=$spef OWN_CORNER=extract OWN_TABLE=/dev/null \
    timeout "$limit" openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/clock_budget.tcl" \
    > "$work/extract.log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || own_fail "extraction timed out after $limit s, see $work/extract.log"
  local failed
  failed=$(grep -m1 '^CLOCK FAIL ' "$work/extract.log" || true)
  [[ -z $failed ]] || own_fail "${failed#CLOCK FAIL }, see $work/extract.log"
  grep -q '^CLOCK EXTRACTED' "$work/extract.log" && [[ $status -eq 0 && -s $spef ]] \
    || { tail -5 "$work/extract.log"; own_fail "extraction failed with exit $status, see $work/extract.log"; }
  echo "extracted: $spef from $odb"
}

if [[ ${1:-} == --extract ]]; then
  extract "${2:?odb}" "${3:?spef}"
  exit 0
fi
odb=${1:?odb}
spef=${2:-}
own_step="inputs"
own_need "$odb" "$sdc"
command -v openroad > /dev/null || own_fail "missing tool openroad"
if [[ -z $spef ]]; then
  spef=$work/iba.spef
  extract "$odb" "$spef"
fi
own_need "$spef"
corners=${OWN_CLOCK_CORNERS:-SS TT FF}
[[ " $corners " == *" SS "* ]] || own_fail "SS not among the corners '$corners', and the budgets hold at SS"

# ONE SESSION A CORNER
# The Tcl script prints CLOCK lines; every one it must print is required here.
misses=()
summary=()
start=$SECONDS
for corner in $corners; do
  own_step="corner $corner"
  log=$work/$corner.log
  status=0
  OWN_ODB=$odb OWN_SPEF=$spef OWN_SDC=$sdc OWN_CORNER=$corner OWN_TABLE=$work/$corner.txt OWN_PORT_LIMIT=$port_limit \
    timeout "$limit" openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/clock_budget.tcl" \
    > "$log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || own_fail "$corner timed out after $limit s, see $log"
  failed=$(grep -m1 '^CLOCK FAIL ' "$log" || true)
  [[ -z $failed ]] || own_fail "$corner ${failed#CLOCK FAIL }, see $log"
  grep -q "^CLOCK DONE $corner\$" "$log" && [[ $status -eq 0 ]] \
    || { tail -5 "$log"; own_fail "$corner openroad ended with exit $status and no result, see $log"; }

  read -r _ _ pins _ registers _ srams _ gated _ nets < <(grep '^CLOCK pins ' "$log")
  read -r _ _ mean _ low _ high _ skew _ earliest _ latest _ latest_net < <(grep '^CLOCK mean ' "$log")
  read -r _ _ _ ports _ inputs _ register_mean _ port_low _ port_high _ outside _ port_worst \
    < <(grep '^CLOCK ports ' "$log")
  for value in "$pins" "$mean" "$skew" "$ports" "$port_low" "$port_high" "$outside"; do
    [[ $value =~ ^[-+]?[0-9]+(\.[0-9]+)?$ ]] || own_fail "$corner unparsed figure '$value' in $log"
  done
  spread=$(awk -v a="$port_low" -v b="$port_high" 'BEGIN { a = a < 0 ? -a : a; b = b < 0 ? -b : b; print (a > b ? a : b) }')

  echo "== $corner: $pins clock pins ($registers registers, $srams SRAMs; $gated behind clock gates), $nets clock nets"
  echo "   mean $mean ps, min $low ps, max $high ps, skew $skew ps"
  echo "   earliest $earliest"
  echo "   latest   $latest on $latest_net"
  echo "   worst 10 pins (arrival ps, from mean ps, pin, net):"
  grep '^CLOCK worst ' "$log" | cut -d' ' -f3- | sed 's/^/     /'
  echo "   port registers: $ports ($inputs behind inputs), from $port_low to $port_high ps of the register mean $register_mean ps, $outside beyond $port_limit ps"
  echo "   worst 10 port registers (arrival ps, from register mean ps, pin, net):"
  grep '^CLOCK port_worst ' "$log" | cut -d' ' -f3- | sed 's/^/     /'
  echo "   every pin: $work/$corner.txt"
  [[ $(grep -c '^CLOCK worst ' "$log") -eq 10 && $(grep -c '^CLOCK port_worst ' "$log") -eq 10 ]] \
    || own_fail "$corner worst-pin lists incomplete in $log"

  summary+=("$corner mean $mean skew $skew ports ±$spread")
  if [[ $corner == SS ]]; then
    awk -v m="$mean" -v lo=$mean_low -v hi=$mean_high 'BEGIN { exit !(m >= lo && m <= hi) }' \
      || misses+=("SS insertion mean $mean ps outside $mean_low..$mean_high ps")
    awk -v s="$skew" -v l=$skew_limit 'BEGIN { exit !(s < l) }' \
      || misses+=("SS skew $skew ps not under $skew_limit ps, latest $latest on net $latest_net")
    awk -v s="$spread" -v l=$port_limit 'BEGIN { exit !(s <= l) }' \
      || misses+=("SS port registers $port_low..$port_high ps from the mean, $outside of $ports beyond $port_limit ps, worst $port_worst")
  fi
done
echo "runtime: $((SECONDS - start)) s for $corners"

own_step="verdict"
join() { local IFS=';'; echo "$*" | sed 's/;/; /g'; }
if [[ ${#misses[@]} -gt 0 ]]; then
  own_fail "$(join "${misses[@]}") ($(join "${summary[@]}") ps)"
fi
own_pass "$(join "${summary[@]}") ps"
