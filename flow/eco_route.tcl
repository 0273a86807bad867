# ECO ROUTE IN A SESSION OF ITS OWN
# Reads the repaired design from DEF (eco.tcl), routes it, and writes every
# net's wires as text for eco_join.tcl. From the routed database the router
# crashed after its route, writing access points back (run E4); a design read
# from DEF carries no access points.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_splice.tcl
set reports $::env(IBA_BUILD)/reports
set wires_out $::env(IBA_BUILD)/5_3_eco_wires.txt
file delete -force $wires_out

set to_route {}
set f [open $::env(IBA_BUILD)/5_3_eco_nets.txt]
foreach line [split [read $f] \n] { if {$line ne ""} { lappend to_route $line } }
close $f
if {[llength $to_route] == 0} {
  puts "eco route: no net to route"
  close [open $wires_out w]
  exit
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IBA_BUILD)/5_3_eco_repair.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GUIDES
set f [open $::env(IBA_BUILD)/5_3_eco_guides.txt]
set count 0
# Tcl builds an odb::Rect empty and then sets it; the guide keeps a copy.
set box [odb::Rect]
while {[gets $f line] >= 0} {
  lassign $line name guides
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: guides for a net that the DEF lacks: $name" }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested
    incr count
  }
}
close $f
puts "eco route: $count guides read"
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: net $name is not in the DEF" }
  if {[$net getWire] ne "NULL"} { error "eco route: net $name has wires in the DEF" }
  if {[llength [$net getGuides]] == 0} { error "eco route: net $name has no guides" }
}

# ROUTE
# Every net takes part, as in a whole route: its wires from the DEF are the
# router's starting point, and the repaired nets start from their guides alone.
# The router may change any net, so every routed net is written out below.
# Freezing the untouched nets as special wiring, so that only the repaired nets
# were routed (run E5), let the router leave 266 corner and side spacing misses
# against the frozen shapes in sign-off's DRC (run S4): it does not apply those
# rules to special wiring.
# The route can stop with DRT-1231 on a pin whose access point a new neighbour
# has taken: that pin's net then loses its wires, and the route starts again; a
# pin named twice, or a fifth stop, ends the stage with the error.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reroutes {}
for {set attempt 1} {1} {incr attempt} {
  set drt_log $reports/5_3_eco_drt_$attempt.log
  # tee evaluates its command later, so the command is built here as a list.
  set route [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $drt_log $route} err]} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $drt_log]]]
  if {$pins eq "" || $attempt >= 5} { error "eco route: detailed route stopped: $err" }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [lsearch $reroutes $pin] >= 0} { error "eco route: no remedy for $line" }
    lappend reroutes $pin
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco route: attempt $attempt stopped on $pin, net [$net getName] loses its wires"
  }
}
puts "eco route: detailed route passed at attempt $attempt"

# WIRES OUT
# One line per routed net: its name and its wire as operations (eco_splice.tcl).
set out [open $wires_out.new w]
set missing {}
foreach name $to_route {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { lappend missing $name }
}
set written 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $out [list [$net getName] [wire_ops $wire]]
  incr written
}
close $out
if {[llength $missing]} {
  error "eco route: [llength $missing] nets have no wire after the route: [lrange $missing 0 9]"
}
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set markers [regexp -all {violation type:} [read [open $reports/5_3_eco_drc.rpt]]]
}
puts "router violations: $markers"
file rename -force $wires_out.new $wires_out
puts "eco route: $written nets written, [llength $to_route] of them repaired"
