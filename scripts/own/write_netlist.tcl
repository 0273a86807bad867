read_db $::env(OWN_ODB)
set block [ord::get_db_block]

# Nets that share a name with an instance (scan_out_gate_N from stitching) are renamed
# in this session only. Verilog keeps one namespace for both, and Verilator refuses them.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# Netlist without taps, fill and decap
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OWN_NETLIST)
