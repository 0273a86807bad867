# ECO ROUTE IN A SESSION OF ITS OWN
# Reads the repaired design from DEF (eco.tcl), routes it, and writes every
# net's wires as text for eco_join.tcl. From the routed database the router
# crashed after its route, writing access points back (run E4); a design read
# from DEF carries no access points.
set reports $::env(IBA_BUILD)/reports
set wires_out $::env(IBA_BUILD)/5_3_eco_wires.txt
set released_file $::env(IBA_BUILD)/5_3_eco_released.txt

# ATTEMPTS
# Each attempt is a session of its own. A second detailed_route in one session
# starts from the router's design of the stopped attempt rather than from the
# DEF: in S7 and S8 it then ended with 134 and 142 markers, most of them on
# objects that no written wire has. In a fresh session, with the stopped pin's
# net released from the start, S8's route ended with none. The first session
# only starts the attempts and holds no design.
#
# S10's first round stopped three times (two scan enable pins and a scan
# input) and routed at the fourth attempt of five; its second round stopped
# again on one of the same pins. So up to eight attempts are made, and the
# second round's first attempt releases the pins on which the first round
# stopped, where they are still in the design (``5_3_eco_seeded.txt``).
set seeded_file $::env(IBA_BUILD)/5_3_eco_seeded.txt
set attempts 8
if {![info exists ::env(IBA_ECO_ATTEMPT)]} {
  file delete -force $wires_out $released_file $seeded_file
  # A later round (folder ecoN inside the first round's) seeds from the round
  # before it: the first round's folder for eco2, eco2 for eco3.
  if {[regexp {^eco([0-9]+)$} [file tail $::env(IBA_BUILD)] -> round]} {
    set previous [file dirname $::env(IBA_BUILD)]
    if {$round > 2} { set previous [file join $previous eco[expr {$round - 1}]] }
    set previous_released [file join $previous 5_3_eco_released.txt]
    if {[file exists $previous_released]} { file copy $previous_released $seeded_file }
  }
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set ::env(IBA_ECO_ATTEMPT) $attempt
    set command [list openroad -exit -no_init -threads [ord::thread_count] $::env(FLOW_DIR)/eco_route.tcl]
    if {![catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
      exit
    }
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3} {
      error "eco route: attempt $attempt failed: $message"
    }
  }
  error "eco route: $attempts attempts stopped on pins without access points"
}
set attempt $::env(IBA_ECO_ATTEMPT)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_splice.tcl
source $::env(FLOW_DIR)/eco_markers.tcl

set to_route {}
set f [open $::env(IBA_BUILD)/5_3_eco_nets.txt]
foreach line [split [read $f] \n] { if {$line ne ""} { lappend to_route $line } }
close $f
if {[llength $to_route] == 0} {
  puts "eco route: no net to route"
  close [open $wires_out w]
  close [open $reports/5_3_eco_markers.txt w]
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
# has taken. That pin's net then loses its wires in every later attempt; a
# pin named twice, or an eighth stop, ends the stage with the error. A seeded
# pin that the design no longer has is skipped.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set released {}
if {[file exists $released_file]} {
  set f [open $released_file]
  set released [split [string trim [read $f]] \n]
  close $f
}
if {[file exists $seeded_file]} {
  set f [open $seeded_file]
  foreach pin [split [string trim [read $f]] \n] {
    if {$pin eq "" || [lsearch -exact $released $pin] >= 0} continue
    if {[$block findITerm $pin] eq "NULL"} {
      puts "eco route: seeded pin $pin is not in this round's design"
      continue
    }
    lappend released $pin
  }
  close $f
}
foreach pin $released {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "eco route: released pin $pin is not in the DEF" }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco route: attempt $attempt, net [$net getName] of $pin starts from its guides"
}
set drt_log $reports/5_3_eco_drt_$attempt.log
set drc_report $reports/5_3_eco_drc.rpt
file delete -force $drc_report
# tee evaluates its command later, so the command is built here as a list.
set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[catch {tee -file $drt_log $route} err]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $drt_log]]]
  if {$pins eq ""} { error "eco route: detailed route stopped: $err" }
  set f [open $released_file a]
  foreach {line pin} $pins {
    if {[$block findITerm $pin] eq "NULL" || [lsearch -exact $released $pin] >= 0} {
      error "eco route: no remedy for $line"
    }
    puts $f $pin
    puts "eco route: attempt $attempt stopped on $pin"
  }
  close $f
  exit 3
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

# MARKERS
# Every marker is sorted (eco_markers.tcl); those whose objects were all written
# out are checked again by the join session.
set markers [read_router_markers $drc_report [$block getDbUnitsPerMicron]]
set classes [classify_router_markers $block $markers $reports/5_3_eco_markers.txt]
puts "router violations: [llength $markers] ([dict get $classes absent] absent from the wires written out, [dict get $classes recheck] to check again)"
file rename -force $wires_out.new $wires_out
puts "eco route: $written nets written, [llength $to_route] of them repaired"
