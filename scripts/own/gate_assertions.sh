#!/usr/bin/env bash
# Sign-off's bench builds without --assert, so the RTL's immediate assertions,
# those on the clock gate enables among them, never run there. This check
# builds the same bench with them and runs every test of design.json.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source "$here/verdict.sh"
own_name=gate-assertions
rtl_dir=${1:-rtl}
work=$OWN_OUT/gate_assertions
mkdir -p "$work"

own_step="file list"
own_need design.json tb/iba_tb.sv model/iba_model.sv \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
tests=$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
[[ -n $tests ]] || own_fail "no bench tests in design.json"
rtl=()
for file in $files; do
  own_need "$rtl_dir/$(basename "$file")"
  rtl+=("$rtl_dir/$(basename "$file")")
done

own_step="build"
rm -rf "$work/obj"
verilator --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module iba_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 -Imodel -Itb -I"$rtl_dir" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v \
  "${rtl[@]}" model/iba_model.sv tb/iba_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; own_fail "verilator could not build the bench, see $work/build.log"; }
make -s -C "$work/obj" -f Vbench.mk -j "${OWN_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || own_fail "the bench did not compile, see $work/build.log"

own_step="simulation"
count=0
for test in $tests; do
  log="$work/$test.log"
  "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1 > "$log" 2>&1 || true
  if grep -qE "%Error|Assertion failed|\\\$error" "$log"; then
    own_fail "test $test: $(grep -m1 -E '%Error|Assertion failed|\$error' "$log")"
  fi
  grep -q "BENCH PASS" "$log" || own_fail "test $test did not end with BENCH PASS, see $log"
  count=$((count + 1))
done
own_pass "$count bench tests with the RTL's assertions on, none fired"
