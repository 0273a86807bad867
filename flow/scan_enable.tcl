# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate. repair_design buffers such a
# net for slew as it finds it, and in run S2 parts of it were still 625 ps at SS on
# routed wires. The net is therefore given a tree of its own, built by splitting
# the sinks along the longer side of their box until each group fits one buffer,
# with each buffer placed at the centre of its group.

# Splits {x y item} triples at the median until each group has at most
# max_count items and a half-perimeter of at most max_span um.
proc split_groups {points max_count max_span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && $width + $height <= $max_span} {
    return [list $points]
  }
  if {[llength $points] < 2} { return [list $points] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_groups [lrange $sorted $half end] $max_count $max_span]]
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# One level: a buffer of master for each group, input left open, output driving
# the group's pins. Returns {x y inputITerm} for each new buffer.
proc build_level {block groups master prefix level} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set name "${prefix}_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${prefix}_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    set place_x [expr {min(max(round($x * $dbu) - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set place_y [expr {min(max(round($y * $dbu) - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

proc build_scan_enable_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  set buffers {}

  # The port's own input buffer stays and drives the tree.
  set port_iterms [$net getITerms]
  if {[llength $port_iterms] == 1 && [string match BUF* [[[[lindex $port_iterms 0] getInst] getMaster] getName]]} {
    foreach output [[[lindex $port_iterms 0] getInst] getITerms] {
      if {[$output isOutputSignal]} { set net [$output getNet] }
    }
  }

  # Earlier repair left buffers on the net. They are taken out, and every pin they
  # fed is collected, the scan enable pins for the tree and the rest for the net.
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  set others {}
  set removed 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
        lappend buffers $inst
      } elseif {([string match SDF* $master] || [string match ICG* $master]) && $pin eq "SE"} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
      } else {
        lappend others $iterm
      }
    }
  }
  # Buffers are taken out in the order they were found. Sorting their handles,
  # which are memory addresses, made the order and with it the database ids of
  # the tree's buffers differ from run to run.
  set unique {}
  foreach buffer $buffers { dict set unique [$buffer getName] $buffer }
  foreach buffer [dict values $unique] {
    set output_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    odb::dbInst_destroy $buffer
    if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  foreach iterm $others {
    if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
  }
  foreach point $sinks {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  puts "scan enable: $removed buffers removed, [llength $sinks] scan enable pins, [llength $others] other pins"
  if {[llength $sinks] < 1000} { error "$port reaches only [llength $sinks] scan enable pins" }

  # LEVELS
  # Leaves drive at most 24 pins within 24 um, the next level at most 12 leaves
  # within 80 um, and the levels above at most 12 buffers.
  set db [ord::get_db]
  set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
  set upper_master [$db findMaster BUFx12_ASAP7_75t_L]
  set points $sinks
  set level 0
  set counts {}
  while {[llength $points] > 12} {
    if {$level == 0} {
      set groups [split_groups $points 24 24.0]
      set master $leaf_master
    } else {
      set groups [split_groups $points 12 [expr {$level == 1 ? 80.0 : 1000.0}]]
      set master $upper_master
    }
    set points [build_level $block $groups $master scan_enable_buf $level]
    lappend counts [llength $points]
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }

  puts "scan enable tree on [$net getName]: [llength $sinks] pins, buffers per level from the leaves: $counts"
  return [llength $sinks]
}
