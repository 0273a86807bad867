# The joined database stands in for the route session, since it holds exactly
# the wires that the session wrote out and the repaired database's supply
# wiring. The router keeps its design for the whole session, so the round's
# own markers (IBA_MARKER_CASE=round) and the broken inputs (broken) each need
# a session.
source $::env(FLOW_DIR)/eco_markers.tcl
read_db $::env(IBA_BUILD)/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case $::env(IBA_MARKER_CASE)
set scratch $::env(IBA_BUILD)/reports/eco_markers_$case
file delete -force $scratch
file mkdir $scratch

# THE ROUND'S OWN MARKERS
if {$case eq "round"} {
  set markers [read_router_markers $::env(IBA_BUILD)/reports/5_3_eco_drc.rpt $dbu]
  set classes [classify_router_markers $block $markers $scratch/markers.txt]
  puts "eco markers: [llength $markers] markers, [dict get $classes absent] absent, [dict get $classes recheck] to check again"
  set confirmed [recheck_router_markers $scratch/markers.txt $scratch]
  if {[llength $confirmed]} {
    error "eco markers: the round's markers hold:\n[join $confirmed \n]"
  }
  puts "eco markers: PASS, the round's markers are accounted for"
  exit
}
if {$case ne "broken"} { error "eco markers: unknown case $case" }

set failures 0
proc expect_error {label script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "eco markers: $label stopped as expected: [lindex [split $message \n] 0]"
  } else {
    puts "eco markers: FAIL, $label was not stopped"
    incr ::failures
  }
}

# BROKEN REPORTS
expect_error "a missing report" { read_router_markers $scratch/none.rpt $dbu }
set f [open $scratch/garbled.rpt w]
puts $f "violation type: Short\n\tsrcs: net:VDD\n\tbbox (1, 2) - (3, 4) on M2"
close $f
expect_error "a line that is not understood" { read_router_markers $scratch/garbled.rpt $dbu }

# A REAL SHORT
# A cell is put onto its left neighbour in the row, and a marker there must be
# confirmed by the check of the joined wires.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set ending([$box xMax],[$box yMin]) $inst
}
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[info exists ending([$box xMin],[$box yMin])]} {
    set pair [list $ending([$box xMin],[$box yMin]) $inst]
    break
  }
}
if {$pair eq ""} { error "eco markers: no two cells side by side" }
lassign $pair fixed moved
$moved setLocation {*}[$fixed getLocation]
set box [$fixed getBBox]
set f [open $scratch/short.txt w]
puts $f [list 0 recheck Short M1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list inst:[$moved getName]]]
close $f
expect_error "[$moved getName] on [$fixed getName]" {
  set held [recheck_router_markers $scratch/short.txt $scratch]
  if {[llength $held]} { error "confirmed: [lindex $held 0]" }
}

if {$failures} { error "eco markers: $failures broken inputs were not stopped" }
puts "eco markers: PASS, 3 broken inputs are stopped"
