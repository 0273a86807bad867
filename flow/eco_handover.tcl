# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [llength $changed] new or resized instances"

# REROUTE
# Every net on a new or resized cell loses its wires, so that the router
# connects it afresh.
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [info exists done([$net getName])]} continue
    set done([$net getName]) 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
puts "eco: $touched nets to route again"

# NEIGHBOURS
# A new or moved cell can take the access point of a pin on a cell beside it,
# whose net the repair did not touch; the router then stops with DRT-1231 (runs
# E1 to E3, each time on a scan enable pin of an ingress FIFO register). So the
# nets of every pin of a cell that stands in the same row within 0.5 um of a
# new or resized cell lose their wires before the first attempt, rather than
# one per stop.
set bin_um 2.0
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int($bin_um * $dbu)}]
set row_h [expr {int(0.27 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set r [expr {[$box yMin] / $row_h}]
  for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
    lappend grid($r,$b) $inst
  }
}
set margin [expr {int(0.5 * $dbu)}]
set neighbour_nets 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set r0 [expr {[$box yMin] / $row_h}]
  for {set r $r0} {$r <= $r0} {incr r} {
    for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
      if {![info exists grid($r,$b)]} continue
      foreach other $grid($r,$b) {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [info exists done([$net getName])]} continue
          set done([$net getName]) 1
          set wire [$net getWire]
          if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
          incr neighbour_nets
        }
      }
    }
  }
}
puts "eco: $neighbour_nets nets of neighbouring cells lose their wires too"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# HAND-OVER TO THE ROUTE
# The router crashed in this session's database, writing pin access points back
# after it had routed the ECO's nets (run E4, in drt::io::Writer). So the route
# runs in a session of its own read from DEF (eco_route.tcl), and its new wires
# come back into this database (eco_join.tcl). DEF holds no guides: they go as a
# list of their own, with via layer and congestion flag as the database has them.
write_db $::env(IBA_BUILD)/5_3_eco_repair.odb
set nets_file [open $::env(IBA_BUILD)/5_3_eco_nets.txt w]
set to_route 0
if {[llength $changed] == 0} {
  puts "eco: no cell changed, nothing to route"
} else {
  write_def $::env(IBA_BUILD)/5_3_eco_repair.def
  set guides_file [open $::env(IBA_BUILD)/5_3_eco_guides.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {$guides ne ""} { puts $guides_file [list [$net getName] $guides] }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $nets_file [$net getName]
      incr to_route
    }
  }
  close $guides_file
}
close $nets_file
puts "eco: $to_route nets to route"
