read_db $::env(IBA_PLACED)
set block [ord::get_db_block]
set fault $::env(IBA_SPARE_FAULT)

set flop ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    if {$flop eq "" || [$inst getName] < [$flop getName]} { set flop $inst }
  }
}
if {$flop eq ""} { error "spare faults: no spare flop in $::env(IBA_PLACED)" }
set name [$flop getName]
$flop setDoNotTouch 0

# A renamed spare flop stands for a functional flop left off the chains.
switch -- $fault {
  loose-flop {
    $flop rename loose_$name
    puts "spare faults: $name renamed loose_$name"
  }
  clocked-spare {
    set clock [$flop findITerm CLK]
    set tie_net [$clock getNet]
    $tie_net setDoNotTouch 0
    $clock disconnect
    $clock connect [[$block findBTerm clk] getNet]
    puts "spare faults: CLK of $name moved from [$tie_net getName] to the clock port's net"
  }
  default { error "spare faults: unknown fault $fault" }
}
write_db $::env(IBA_SPARE_FAULT_ODB)
