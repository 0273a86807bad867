# CLOCK-PATH SLEW ON THE EXTRACTION
# Sourced by eco.tcl after the extraction is read and before the repair. The
# tree stage sizes the tree to the SDC's clock-path limit less 4 ps on
# placement estimates, and global route to the limit less 2 ps on its routes;
# a driver still over at its largest size is left there when it is a clock
# gate, or a buffer whose loads are BUFx24s. On W5's final extraction two tree
# pins were over the 60 ps limit at SS: the A pins of a buffer below port 1's
# write gate (66.15 ps, an ICGx8DC, 65.9 ps already at global route) and of a
# level-3 buffer of the free tree (61.19 ps, not over the bound at global
# route).
#
# Here every clock net is read at SS on the extraction, at its driver's output
# and at each load. A net over the limit less 2 ps is repaired in the first
# round only, as the data SRAM clocks are, so that the rounds after it repair
# setup and hold on the extraction of the new tree:
# - a driver with a larger size in the tree's steps (size_clock_drivers in
#   clock_common.tcl) takes it;
# - a buffer or clock gate at its largest size gets a twin: a cell of the same
#   master on the same inputs (a gate's CLK, ENA and SE) takes the half of its
#   loads farther from it, split at the median along the longer side of their
#   box, and stands beside the driver, where the legalizer finds it a site
#   (on W6's tree database a gate's twin at the centre of its half drew its
#   delay buffer's net out to it, up to 122 ps of slew at SS on placement
#   estimates). The delay buffers that feed the driver alone are twinned
#   with it, so that every cell keeps the load it had. The driver stays
#   where it is; its net loses its wires and is routed again with the twin's
#   nets. A twin is named after its cell with "_slew" (a write gate's twin
#   stays in the write registers' clock group, whose match in the clock
#   targets ends in "u_icg*"). A twin keeps the number of stages, so the sinks below it keep
#   their level; a repeater would add one (route_global.tcl, W4).
# A net that neither repair fits is written to the report and the round goes
# on; the project's clock-path slew check judges the final extraction.
# Later rounds read the figures and repair nothing.
# Needs clock_common.tcl, block, reports and timing_corners.
proc clock_slew_pins {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin]
}

proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_slew_unique {exists base} {
  set name $base
  set index 1
  while {[{*}$exists $name] ne "NULL"} {
    set name ${base}$index
    incr index
  }
  return $name
}

# The twin of a driver at its largest size. Returns the twin's name and the
# length of the twinned chain, or "" when the driver has fewer than two loads.
proc clock_slew_twin {inst} {
  set block [ord::get_db_block]
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  set net [$out getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend points [list [expr {double($x)}] [expr {double($y)}] $iterm]
  }
  if {[llength $points] < 2} { return "" }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$out getAvgXY] - driver_x driver_y
  set far {}
  set far_distance -1.0
  foreach group $halves {
    set cx [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $group
    }
  }

  # The chain of delay buffers that feeds the driver alone is twinned with it,
  # up to the first clock net with other loads or a stronger driver. On W6's
  # tree database a gate's twin on the same BUFx2 as the gate took that net
  # from one ICGx8DC clock pin to two, and its slew to 69 to 75 ps at SS on
  # placement estimates.
  set chain [list $inst]
  while {[llength $chain] < 9} {
    set clock_in NULL
    foreach iterm [[lindex $chain 0] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_in $iterm }
    }
    if {$clock_in eq "NULL"} break
    set loads 0
    set above NULL
    foreach iterm [[$clock_in getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set above [$iterm getInst] }
    }
    if {$loads != 1 || $above eq "NULL"} break
    set master [[$above getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    if {[lsearch -exact {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} $master] >= 0} break
    set chain [linsert $chain 0 $above]
  }

  # Each twin stands beside its cell, where the legalizer finds it a site; the
  # first takes its cell's inputs, each next one its clock from the twin
  # before it.
  set feed NULL
  foreach cell $chain {
    set name [clock_slew_unique [list $block findInst] "[$cell getName]_slew"]
    set twin [odb::dbInst_create $block [$cell getMaster] $name]
    set cell_out NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set cell_out $iterm; continue }
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [$twin findITerm [[$iterm getMTerm] getName]]
      if {$feed ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $input connect $feed
      } else {
        $input connect [$iterm getNet]
      }
    }
    set feed [odb::dbNet_create $block [clock_slew_unique [list $block findNet] "[[$cell_out getNet] getName]_slew"]]
    $feed setSigType CLOCK
    [$twin findITerm [[$cell_out getMTerm] getName]] connect $feed
    lassign [$cell getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
  foreach point $far {
    [lindex $point 2] disconnect
    [lindex $point 2] connect $feed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  return "$name ([llength $chain] cells)"
}

set clock_slew_bound [expr {[clock_path_slew_limit $::env(IBA_SDC)] - 2.0}]
set clock_slew_first [expr {![regexp {^eco[0-9]+$} [file tail $::env(IBA_BUILD)]]}]
set clock_slew_over {}
set clock_slew_nets 0
set clock_slew_worst 0.0
set clock_slew_worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  incr clock_slew_nets
  lassign [clock_slew_pins $net] worst pin
  if {$worst > $clock_slew_worst} {
    set clock_slew_worst $worst
    set clock_slew_worst_pin $pin
  }
  if {$worst > $clock_slew_bound} { lappend clock_slew_over [list $net $worst $pin] }
}
if {!$clock_slew_nets} { error "eco: no clock net in the design" }
set clock_slew_over [lsort -real -decreasing -index 1 $clock_slew_over]

set steps {
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set clock_slew_report [open $reports/5_3_eco_clock_slew.rpt w]
puts $clock_slew_report [format "clock-path slew at SS on the extraction: %d clock nets, worst %.2f ps at %s, %d nets over %.1f ps" \
  $clock_slew_nets $clock_slew_worst $clock_slew_worst_pin [llength $clock_slew_over] $clock_slew_bound]
puts [format "eco: clock-path slew at SS on the extraction, worst %.2f ps at %s; %d nets over %.1f ps" \
  $clock_slew_worst $clock_slew_worst_pin [llength $clock_slew_over] $clock_slew_bound]
set clock_slew_resized 0
set clock_slew_twins 0
set clock_slew_left 0
foreach entry $clock_slew_over {
  lassign $entry net worst pin
  set driver [clock_slew_driver $net]
  set line [format "%.2f ps at %s on %s" $worst $pin [$net getName]]
  if {!$clock_slew_first} {
    set action "not repaired: only the first round moves a clock"
    incr clock_slew_left
  } elseif {$driver eq "NULL"} {
    set action "not repaired: driven by a port"
    incr clock_slew_left
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $steps $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $steps $master]]
      set action "[$inst getName] sized from $master to [dict get $steps $master]"
      incr clock_slew_resized
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set twin [clock_slew_twin $inst]
      if {$twin eq ""} {
        set action "not repaired: [$inst getName] ($master) drives one load"
        incr clock_slew_left
      } else {
        set action "[$inst getName] ($master) and its twin $twin share the loads"
        incr clock_slew_twins
      }
    } else {
      set action "not repaired: driven by [$inst getName] ($master)"
      incr clock_slew_left
    }
  }
  puts $clock_slew_report "$line: $action"
  puts "eco: clock slew $line: $action"
}
puts $clock_slew_report "$clock_slew_resized sized, $clock_slew_twins twins, $clock_slew_left left"

# The cells changed here by the database leave the estimator with nets it was
# not told of, and the resizer's first command stops on them with EST-0104
# ("inconsistent parasitics state", seen on W6's tree database). So the
# parasitics are set up again as eco.tcl sets them: placement estimates, the
# extraction read over them, then the constraints. The extraction of a net
# that lost loads to a twin still holds the wires to them, and reads
# pessimistic until the next round's extraction.
if {$clock_slew_resized + $clock_slew_twins} {
  estimate_parasitics -placement
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(IBA_BUILD)/5_2_route.spef
  }
  read_sdc_strict $::env(IBA_SDC)
  foreach entry $clock_slew_over {
    set net [lindex $entry 0]
    lassign [clock_slew_pins $net] worst pin
    puts $clock_slew_report [format "after, on the extraction read again: %.2f ps at %s on %s" $worst $pin [$net getName]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {_slew[0-9]*$} [$net getName]]} continue
    lassign [clock_slew_pins $net] worst pin
    puts $clock_slew_report [format "new net, on placement estimates: %.2f ps at %s on %s" $worst $pin [$net getName]]
  }
}
close $clock_slew_report
puts "eco: clock slew: $clock_slew_resized drivers sized, $clock_slew_twins twins, $clock_slew_left left over $clock_slew_bound ps"
