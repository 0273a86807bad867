#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?netlist}
cells=${2:?cell models}
model_dir=${3:?macro model folder}
sim_dir=${4:?simulation folder}
here=$(cd "$(dirname "$0")" && pwd)

sources=("$here/netlist_tb.sv" "$here/iba_ports.svh" "$netlist" "$cells"
         "$model_dir/fakeram7_256x256.v" "$model_dir/fakeram7_256x32.v")
for source in "${sources[@]}"; do
  [[ -s $source ]] || { echo "missing $source"; exit 1; }
done

# REUSE
mkdir -p "$sim_dir"
md5sum "${sources[@]}" > "$sim_dir/inputs.md5.new"
if [[ -s $sim_dir/netlist_sim.vvp ]] && cmp -s "$sim_dir/inputs.md5.new" "$sim_dir/inputs.md5"; then
  rm "$sim_dir/inputs.md5.new"
  echo "gate sim: $sim_dir/netlist_sim.vvp is up to date"
  exit 0
fi
rm -f "$sim_dir/inputs.md5" "$sim_dir/netlist_sim.vvp"

# Icarus rather than Verilator. Verilator had compiled a tenth of its C++ for about
# 100,000 cells after 10 minutes on 3 threads, while Icarus compiles in under a minute.
# Flops then start unknown, as in silicon.
start=$SECONDS
iverilog -g2012 -I"$here" -s netlist_tb -o "$sim_dir/netlist_sim.vvp" \
  "$here/netlist_tb.sv" "$netlist" "$cells" \
  "$model_dir/fakeram7_256x256.v" "$model_dir/fakeram7_256x32.v" > "$sim_dir/build.log" 2>&1 \
  || { tail -20 "$sim_dir/build.log"; echo "icarus could not compile the bench, see $sim_dir/build.log"; exit 1; }
mv "$sim_dir/inputs.md5.new" "$sim_dir/inputs.md5"
echo "gate sim: compiled in $((SECONDS - start)) s"
