# A net may not share its name with an instance in Verilog or SPEF: Yosys
# refuses the netlist and OpenSTA drops the net's parasitics. Scan stitching
# names each chain's output gate and its net alike.
proc rename_clashing_nets {block} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}
