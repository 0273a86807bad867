# MARKER REPORT
# The router's markers as a list of {type sources layer box}, box in database units.
proc read_router_markers {file dbu} {
  if {![file exists $file]} { error "eco markers: no marker report $file" }
  set markers {}
  set marker {}
  set f [open $file]
  set number 0
  while {[gets $f line] >= 0} {
    incr number
    if {[regexp {^violation type: (.+)$} $line - type]} {
      if {$marker ne ""} { lappend markers [check_marker $marker $file] }
      set marker [dict create type [string trim $type]]
    } elseif {[regexp {^\s+srcs: (.*)$} $line - sources] && $marker ne ""} {
      dict set marker sources [split [string trim $sources] " "]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line - x0 y0 x1 y1 layer] && $marker ne ""} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
      dict set marker box $box
      dict set marker layer $layer
    } elseif {[string trim $line] ne ""} {
      close $f
      error "eco markers: $file line $number is not understood: $line"
    }
  }
  close $f
  if {$marker ne ""} { lappend markers [check_marker $marker $file] }
  return $markers
}

proc check_marker {marker file} {
  foreach key {type sources layer box} {
    if {![dict exists $marker $key]} { error "eco markers: a marker in $file has no $key: $marker" }
  }
  return $marker
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    set via_layer [$box getTechLayer]
    if {$via_layer eq "NULL" || [$via_layer getName] ne $layer} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Shapes of one signal net on one layer: wires and pins.
proc net_layer_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend boxes {*}[via_boxes $via {*}[$shape getViaXY] $layer]
        } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  # A pin counts with its whole box on every layer that it has shapes on.
  foreach iterm [$net getITerms] {
    set on_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set pin_layer [$pin_box getTechLayer]
        if {$pin_layer ne "NULL" && [$pin_layer getName] eq $layer} { set on_layer 1 }
      }
    }
    if {$on_layer} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# CLASSES
# A marker is absent when one of its signal-net sources has no wire or pin
# there: its object was never written out, so the joined database cannot hold
# it. Every other marker is to be checked again on the joined database. One
# line per marker goes to the table (index, class, type, layer, box, sources),
# and the count of each class is returned.
proc classify_router_markers {block markers table_file} {
  set tech [[$block getDb] getTech]
  set out [open $table_file w]
  set counts [dict create absent 0 recheck 0]
  set index 0
  foreach marker $markers {
    set layer [dict get $marker layer]
    if {[$tech findLayer $layer] eq "NULL"} { error "eco markers: unknown layer $layer in $marker" }
    # touching counts as present, so the box grows by one unit
    lassign [dict get $marker box] x0 y0 x1 y1
    set box [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]
    set class recheck
    foreach source [dict get $marker sources] {
      if {![regexp {^net:(.+)$} $source - name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco markers: marker source $source is no net of the design" }
      # supply wiring is not the route's to write, so it counts as present
      if {[$net isSpecial]} continue
      if {![info exists boxes($name,$layer)]} { set boxes($name,$layer) [net_layer_boxes $net $layer] }
      set present 0
      foreach shape $boxes($name,$layer) {
        if {[boxes_touch $shape $box]} { set present 1; break }
      }
      if {!$present} { set class absent }
    }
    dict incr counts $class
    puts $out [list $index $class [dict get $marker type] $layer [dict get $marker box] [dict get $marker sources]]
    incr index
  }
  close $out
  return $counts
}

# CHECK ON THE JOINED DATABASE
# Returns the markers that a fresh check confirms: the check runs within 1 um
# of the marker, and a marker of its own that touches the router's marker grown
# by 0.1 um confirms it. The fresh check also finds markers that the router
# never reports (581 over the whole die on S8's detailed route, which the router
# left with none), so markers further off are not counted.
proc recheck_router_markers {table_file scratch_dir} {
  if {![file exists $table_file]} { error "eco markers: no marker table $table_file" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin $dbu
  set near [expr {$dbu / 10}]
  set confirmed {}
  set checked 0
  set f [open $table_file]
  while {[gets $f line] >= 0} {
    if {[llength $line] != 6} { close $f; error "eco markers: $table_file line is not understood: $line" }
    lassign $line index class type layer box sources
    if {$class eq "absent"} continue
    if {$class ne "recheck"} { close $f; error "eco markers: unknown class $class: $line" }
    lassign $box x0 y0 x1 y1
    set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set report $scratch_dir/recheck_$index.rpt
    file delete -force $report
    drt::check_drc -box $window -output_file $report
    if {![file exists $report]} { close $f; error "eco markers: the check around marker $index wrote no report" }
    set grown [list [expr {$x0 - $near}] [expr {$y0 - $near}] [expr {$x1 + $near}] [expr {$y1 + $near}]]
    set found 0
    foreach fresh [read_router_markers $report $dbu] {
      if {[boxes_touch [dict get $fresh box] $grown]} { incr found }
    }
    if {$found} { lappend confirmed "$index $type $layer $box $sources: $found markers in $report" }
    incr checked
  }
  close $f
  puts "eco markers: $checked markers checked again, [llength $confirmed] confirmed"
  return $confirmed
}
