# ECO: THE ROUTED WIRES BACK INTO THE REPAIRED DATABASE
# Each net that the ECO's own route session routed (eco_route.tcl) gets its new
# wire, replayed from text (eco_splice.tcl). A net that that session released
# from its frozen wires loses its old wire here too. Every signal net with two
# or more pins must then have a wire.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_splice.tcl
source $::env(FLOW_DIR)/eco_markers.tcl
read_db $::env(IBA_BUILD)/5_3_eco_repair.odb
set block [ord::get_db_block]
set reports $::env(IBA_BUILD)/reports

set f [open $::env(IBA_BUILD)/5_3_eco_wires.txt]
set joined 0
set replaced 0
while {[gets $f line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco join: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr replaced
  }
  set wire [put_wire_ops $net $ops]
  if {[wire_ops $wire] ne $ops} { error "eco join: the wire of $name differs from its text" }
  incr joined
}
close $f
puts "eco join: $joined nets get their new wires, $replaced of them replace an old wire"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "eco join: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}
global_connect
check_supply

# ROUTER MARKERS
# The route's markers whose objects were all written out are checked again on
# the joined wires; one that the check confirms stops the stage.
file mkdir $reports/5_3_eco_recheck
set confirmed [recheck_router_markers $reports/5_3_eco_markers.txt $reports/5_3_eco_recheck]
if {[llength $confirmed]} {
  error "eco join: [llength $confirmed] router markers hold on the joined database:\n[join $confirmed \n]"
}
write_db $::env(IBA_BUILD)/5_3_eco.odb
