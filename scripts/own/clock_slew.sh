#!/usr/bin/env bash
# Clock tree slews against the clock path limit of each mode SDC.
#   clock_slew.sh ODB [SPEF]     SPEF is one file for all corners or a folder of
#                                SS.spef, TT.spef and FF.spef; without it, the
#                                database is extracted as for the clock budget
#   clock_slew.sh --weak-buffer ODB FAULT_ODB NET_FILE
# OWN_SDC_DIR, OWN_SLEW_CORNERS and OWN_SLEW_MODES default to constraints,
# "SS TT FF" and "func shift capture".
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source "$here/verdict.sh"
own_name=clock-slew
work=$OWN_OUT/clock-slew
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=$root/flow
timeout=${OWN_SLEW_TIMEOUT:-900}
command -v openroad > /dev/null || own_fail "missing tool openroad"

# BROKEN DATABASE
if [[ ${1:-} == --weak-buffer ]]; then
  odb=${2:?odb}
  fault_odb=${3:?fault odb}
  net_file=${4:?net file}
  own_step="weak buffer"
  own_need "$odb"
  mkdir -p "$(dirname "$fault_odb")"
  rm -f "$fault_odb" "$net_file"
  log=$work/weak_buffer.log
  status=0
  OWN_ODB=$odb OWN_FAULT_ODB=$fault_odb OWN_CORNER=SS \
    timeout "$timeout" openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/clock_slew.tcl" \
    > "$log" 2>&1 || status=$?
  line=$(grep -m1 '^SLEW WEAKENED ' "$log" || true)
  [[ $status -eq 0 && -n $line && -s $fault_odb ]] \
    || { tail -5 "$log"; own_fail "broken database not written, see $log"; }
  echo "${line##* }" > "$net_file"
  echo "weakened: ${line#SLEW WEAKENED } in $fault_odb"
  exit 0
fi

# INPUTS
odb=${1:?odb}
spef=${2:-}
sdc_dir=${OWN_SDC_DIR:-$root/constraints}
corners=${OWN_SLEW_CORNERS:-SS TT FF}
modes=${OWN_SLEW_MODES:-func shift capture}
own_step="inputs"
own_need "$odb"
for mode in $modes; do own_need "$sdc_dir/$mode.sdc"; done

# CLOCK PATH LIMITS
# The smallest set_max_transition -clock_path that names clk, in ps. A line
# that names clk but gives no plain number is not guessed at.
declare -A limits
for mode in $modes; do
  sdc=$sdc_dir/$mode.sdc
  read -r limit unparsed < <(awk '
    /^[[:space:]]*set_max_transition[[:space:]]/ && /-clock_path/ \
        && /get_clocks[[:space:]]+[{]?[[:space:]]*clk[[:space:]]*[}]?[[:space:]]*\]/ {
      value = ""
      n = split($0, words, /[[:space:]]+/)
      for (i = 2; i <= n; i++) if (words[i] ~ /^[0-9]+(\.[0-9]+)?$/) { value = words[i]; break }
      if (value == "") { bad++; next }
      if (best == "" || value + 0 < best + 0) best = value
    }
    END { print (best == "" ? "-" : best), bad + 0 }' "$sdc")
  [[ $unparsed -eq 0 ]] || own_fail "unparsed set_max_transition -clock_path line in $sdc"
  [[ $limit != - ]] || own_fail "missing input: no set_max_transition -clock_path for clk in $sdc"
  limits[$mode]=$limit
done

# PARASITICS
declare -A spefs
if [[ -z $spef ]]; then
  own_step="extraction"
  spef=$work/iba.spef
  status=0
  OWN_OUT=$work "$here/clock_budget.sh" --extract "$odb" "$spef" > "$work/extract.out" 2>&1 || status=$?
  [[ $status -eq 0 && -s $spef ]] \
    || own_fail "extraction failed: $(grep -m1 '^OWN FAIL ' "$work/extract.out" || tail -1 "$work/extract.out")"
  cat "$work/extract.out"
fi
for corner in $corners; do
  if [[ -d $spef ]]; then
    spefs[$corner]=$spef/$corner.spef
  else
    spefs[$corner]=$spef
  fi
  own_need "${spefs[$corner]}"
done

# ONE SESSION A CORNER AND MODE
# Modes loaded side by side in one session lose the drive of the clk port in
# all but the last, so every mode gets a session of its own.
start=$SECONDS
misses=()
summary=()
pins_seen=""
over_pin=""
over_slew=0
for corner in $corners; do
  corner_worst=0
  corner_over=0
  for mode in $modes; do
    own_step="$corner $mode"
    log=$work/${corner}_$mode.log
    status=0
    OWN_ODB=$odb OWN_SPEF=${spefs[$corner]} OWN_SDC=$sdc_dir/$mode.sdc OWN_MODE=$mode \
      OWN_SLEW_LIMIT=${limits[$mode]} OWN_CORNER=$corner OWN_TABLE=$work/${corner}_$mode.txt \
      timeout "$timeout" openroad -exit -no_init -threads "${OWN_THREADS:-3}" "$here/clock_slew.tcl" \
      > "$log" 2>&1 || status=$?
    [[ $status -ne 124 ]] || own_fail "$corner $mode timed out after $timeout s, see $log"
    failed=$(grep -m1 '^SLEW FAIL ' "$log" || true)
    [[ -z $failed ]] || own_fail "$corner $mode ${failed#SLEW FAIL }, see $log"
    grep -q "^SLEW DONE $corner $mode\$" "$log" && [[ $status -eq 0 ]] \
      || { tail -5 "$log"; own_fail "$corner $mode openroad ended with exit $status and no result, see $log"; }

    read -r _ _ _ _ _ limit _ pins _ worst _ worst_pin _ worst_net _ over _ missing _ first_missing \
      < <(grep '^SLEW result ' "$log")
    for value in "$pins" "$worst" "$over" "$missing"; do
      [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || own_fail "$corner $mode unparsed figure '$value' in $log"
    done
    [[ -z $pins_seen || $pins == "$pins_seen" ]] || own_fail "$corner $mode $pins clock pins, $pins_seen in the first session"
    pins_seen=$pins

    echo "== $corner $mode: $pins clock pins, worst $worst ps at $worst_pin on $worst_net, $over over $limit ps"
    grep '^SLEW kind ' "$log" | cut -d' ' -f3- \
      | awk '{ printf "   %-10s %6d pins, max %7.2f ps, %d over\n", $1, $2, $4, $6 }'
    echo "   worst 10 pins (slew ps, kind, pin, net, driver, fanout, load fF):"
    grep -m10 '^SLEW worst ' "$log" | cut -d' ' -f3- | sed 's/^/     /'
    echo "   every pin: $work/${corner}_$mode.txt"
    [[ $(grep -c '^SLEW worst ' "$log") -eq 20 ]] || own_fail "$corner $mode worst-pin list incomplete in $log"

    [[ $missing -eq 0 ]] \
      || misses+=("$corner $mode $missing clock pins without a slew or a clock, first ${first_missing/:/ }")
    if (( over > corner_over )); then corner_over=$over; fi
    if awk -v a="$worst" -v b="$corner_worst" 'BEGIN { exit !(a > b) }'; then corner_worst=$worst; fi
    if (( over > 0 )) && awk -v a="$worst" -v b="$over_slew" 'BEGIN { exit !(a > b) }'; then
      over_slew=$worst
      over_pin="$worst_pin on net $worst_net $worst ps over $limit ps at $corner $mode"
    fi
  done

  # Modes compared at the same pins
  spread=$(cd "$work" && awk '!/^#/ {
      if (!($3 in low) || $1 < low[$3]) low[$3] = $1
      if ($1 > high[$3]) high[$3] = $1
    }
    END {
      worst = 0; at = "-"
      for (pin in low) if (high[pin] - low[pin] > worst) { worst = high[pin] - low[pin]; at = pin }
      printf "%.2f %s\n", worst, at
    }' $(for mode in $modes; do echo "${corner}_$mode.txt"; done))
  echo "== $corner: largest difference between modes at one pin ${spread% *} ps (${spread#* })"
  summary+=("$corner $corner_worst ps ($corner_over over)")
done
echo "runtime: $((SECONDS - start)) s for $corners in $modes"

own_step="verdict"
join() { local IFS=';'; echo "$*" | sed 's/;/, /g'; }
figures="worst $(join "${summary[@]}") of $pins_seen clock pins in ${modes// //}, limit $(printf '%s\n' "${limits[@]}" | sort -un | paste -sd/) ps"
[[ -z $over_pin ]] || misses+=("worst $over_pin")
if [[ ${#misses[@]} -gt 0 ]]; then
  own_fail "$(join "${misses[@]}"); $figures"
fi
own_pass "$figures"
