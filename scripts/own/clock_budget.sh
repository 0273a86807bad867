#!/usr/bin/env bash
# Clock insertion at every register and SRAM clock pin, and each pin's
# deviation from its group's target latency in the clock targets table, on a
# routed database with extracted parasitics.
#   clock_budget.sh ODB [SPEF]       measure; without SPEF, extract it first
#   clock_budget.sh --extract ODB SPEF   extract only
# The budgets hold at SS; TT and FF are measured and reported alone.
# OWN_CLOCK_CORNERS names the corners to measure (default "SS TT FF"), and
# OWN_CLOCK_TARGETS the table (default constraints/clock_targets.csv).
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
targets=${OWN_CLOCK_TARGETS:-$root/constraints/clock_targets.csv}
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
own_need "$odb" "$sdc" "$targets"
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
number='^[-+]?[0-9]+(\.[0-9]+)?$'
misses=()
summary=()
start=$SECONDS
for corner in $corners; do
  own_step="corner $corner"
  log=$work/$corner.log
  status=0
  OWN_ODB=$odb OWN_SPEF=$spef OWN_SDC=$sdc OWN_CORNER=$corner OWN_TABLE=$work/$corner.txt \
    OWN_CLOCK_TARGETS=$targets OWN_PORT_LIMIT=$port_limit \
    timeout "$limit" openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/clock_budget.tcl" \
    > "$log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || own_fail "$corner timed out after $limit s, see $log"
  failed=$(grep -m1 '^CLOCK FAIL ' "$log" || true)
  [[ -z $failed ]] || own_fail "$corner ${failed#CLOCK FAIL }, see $log"
  grep -q "^CLOCK DONE $corner\$" "$log" && [[ $status -eq 0 ]] \
    || { tail -5 "$log"; own_fail "$corner openroad ended with exit $status and no result, see $log"; }

  read -r _ _ pins _ registers _ srams _ gated _ nets _ off_clock _ spares < <(grep '^CLOCK pins ' "$log")
  read -r _ _ base _ base_count _ insertion _ skew _ low _ high _ earliest _ latest _ latest_net _ default_group \
    < <(grep '^CLOCK base ' "$log")
  read -r _ _ outside < <(grep '^CLOCK outside ' "$log")
  read -r _ _ _ ports _ inputs _ _ _ port_low _ port_high _ port_outside _ port_worst \
    < <(grep '^CLOCK ports ' "$log")
  for value in "$pins" "$off_clock" "$spares" "$base" "$insertion" "$skew" "$low" "$high" "$outside" \
    "$ports" "$port_low" "$port_high" "$port_outside"; do
    [[ $value =~ $number ]] || own_fail "$corner unparsed figure '$value' in $log"
  done
  groups=$(grep '^CLOCK group ' "$log" | cut -d' ' -f3- || true)
  [[ -n $groups ]] || own_fail "$corner no group figures in $log"
  counted=0
  while read -r count mean min max target range_low range_high beyond worst_value worst_pin name; do
    for value in "$count" "$mean" "$min" "$max" "$target" "$range_low" "$range_high" "$beyond" "$worst_value"; do
      [[ $value =~ $number ]] || own_fail "$corner unparsed group figure '$value' in $log"
    done
    [[ -n $worst_pin && -n $name ]] || own_fail "$corner unparsed group line '$count $mean ...' in $log"
    counted=$((counted + beyond))
  done <<< "$groups"
  [[ $counted -eq $outside ]] || own_fail "$corner $outside pins outside their range, $counted by group, in $log"
  spread=$(awk -v a="$port_low" -v b="$port_high" 'BEGIN { a += 0; b += 0; a = a < 0 ? -a : a; b = b < 0 ? -b : b; print (a > b ? a : b) }')

  echo "== $corner: $pins clock pins ($registers registers, $srams SRAMs; $gated behind clock gates), $nets clock nets"
  echo "   $off_clock flip-flops off clk ($spares spares), not measured"
  echo "   base $base ps (mean of $base_count $default_group), insertion $insertion ps (mean of $registers registers)"
  echo "   deviation from target: min $low ps, max $high ps, skew $skew ps"
  echo "   earliest $earliest"
  echo "   latest   $latest on $latest_net"
  echo "   by group (pins, mean, min, max deviation ps; target ps; range ps; pins outside):"
  while read -r count mean min max target range_low range_high beyond _ _ name; do
    printf '     %-16s %6d %+7.1f %+7.1f %+7.1f  %5.1f  %+.1f..%+.1f  %d\n' \
      "$name" "$count" "$mean" "$min" "$max" "$target" "$range_low" "$range_high" "$beyond"
  done <<< "$groups"
  echo "   worst 10 pins (arrival ps, deviation ps, pin, net, group):"
  grep '^CLOCK worst ' "$log" | cut -d' ' -f3- | sed 's/^/     /' || true
  echo "   $outside pins outside their group's range"
  grep '^CLOCK outside_pin ' "$log" | cut -d' ' -f3- | sed 's/^/     /' || true
  echo "   port registers: $ports ($inputs behind inputs), from $port_low to $port_high ps of the insertion, $port_outside beyond $port_limit ps"
  echo "   worst 10 port registers (arrival ps, from insertion ps, pin, net):"
  grep '^CLOCK port_worst ' "$log" | cut -d' ' -f3- | sed 's/^/     /' || true
  echo "   every pin: $work/$corner.txt"
  [[ $(grep -c '^CLOCK worst ' "$log") -eq 10 && $(grep -c '^CLOCK port_worst ' "$log") -eq 10 ]] \
    || own_fail "$corner worst-pin lists incomplete in $log"
  [[ $(grep -c '^CLOCK outside_pin ' "$log") -eq $((outside < 10 ? outside : 10)) ]] \
    || own_fail "$corner list of pins outside their range incomplete in $log"

  summary+=("$corner base $base insertion $insertion skew $skew ports ±$spread")
  if [[ $corner == SS ]]; then
    awk -v m="$insertion" -v lo=$mean_low -v hi=$mean_high 'BEGIN { exit !(m >= lo && m <= hi) }' \
      || misses+=("SS insertion $insertion ps outside $mean_low..$mean_high ps")
    awk -v s="$skew" -v l=$skew_limit 'BEGIN { exit !(s < l) }' \
      || misses+=("SS skew $skew ps not under $skew_limit ps, deviations $low to $high ps, latest $latest on net $latest_net")
    while read -r count _ _ _ _ range_low range_high beyond worst_value worst_pin name; do
      [[ $beyond -eq 0 ]] \
        || misses+=("SS $name: $beyond of $count pins outside $range_low..$range_high ps, worst $worst_pin at $worst_value ps")
    done <<< "$groups"
    awk -v s="$spread" -v l=$port_limit 'BEGIN { exit !(s <= l) }' \
      || misses+=("SS port registers $port_low..$port_high ps from the insertion, $port_outside of $ports beyond $port_limit ps, worst $port_worst")
  fi
done
echo "runtime: $((SECONDS - start)) s for $corners"

own_step="verdict"
join() { local IFS=';'; echo "$*" | sed 's/;/; /g'; }
if [[ ${#misses[@]} -gt 0 ]]; then
  own_fail "$(join "${misses[@]}") ($(join "${summary[@]}") ps)"
fi
own_pass "$(join "${summary[@]}") ps"
