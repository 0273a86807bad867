# TARGET LATENCIES
# constraints/clock_targets.csv gives each clock group its target latency at
# SS, relative to the mean arrival of the group "registers", and the range of
# deviation (arrival minus base minus target) allowed at each of its pins. The
# tree, the ECO and the project's clock check read the same file. A group is
# matched by the clocked cell's name (kind cell) or by the clock gate that its
# registers sit behind (kind gate); "*" is the only wildcard.
package require csv

proc clock_glob_regexp {pattern} {
  set parts {}
  foreach piece [split $pattern *] {
    lappend parts [regsub -all {[][\\.^$+?(){}|]} $piece {\\&}]
  }
  return "^[join $parts .*]\$"
}

proc read_clock_targets {file} {
  if {![file readable $file]} { error "clock targets: missing input $file" }
  set channel [open $file]
  set rows [split [read $channel] \n]
  close $channel
  set header {}
  set groups {}
  foreach line $rows {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [csv::split $line]
    if {![llength $header]} {
      set header $fields
      if {$header ne {group kind match target_ps low_ps high_ps reason}} {
        error "clock targets: unexpected header '$line' in $file"
      }
      continue
    }
    if {[llength $fields] != 7} { error "clock targets: unparsed line '$line' in $file" }
    lassign $fields name kind match target low high reason
    if {$kind ni {default cell gate}} { error "clock targets: unknown kind '$kind' in '$line'" }
    foreach value [list $target $low $high] {
      if {![string is double -strict $value]} { error "clock targets: unparsed figure '$value' in '$line'" }
    }
    if {!($low <= 0 && $high >= 0)} { error "clock targets: range $low..$high of $name excludes its target" }
    if {[string trim $reason] eq ""} { error "clock targets: group $name has no reason" }
    lappend groups [dict create name $name kind $kind match $match \
      regexp [clock_glob_regexp $match] target $target low $low high $high]
  }
  set defaults 0
  foreach group $groups { incr defaults [expr {[dict get $group kind] eq "default"}] }
  if {$defaults != 1} { error "clock targets: $defaults default groups in $file, one expected" }
  return $groups
}

# The group of a clock pin, from its instance and the clock gate above it
# ("" for none). A pin that two groups claim is an error.
proc clock_group_of {groups instance gate} {
  set found {}
  foreach group $groups {
    switch [dict get $group kind] {
      cell { if {[regexp [dict get $group regexp] $instance]} { lappend found $group } }
      gate { if {$gate ne "" && [regexp [dict get $group regexp] $gate]} { lappend found $group } }
    }
  }
  if {[llength $found] > 1} {
    error "clock targets: $instance is in groups [lmap group $found {dict get $group name}]"
  }
  if {[llength $found]} { return [lindex $found 0] }
  foreach group $groups {
    if {[dict get $group kind] eq "default"} { return $group }
  }
}

# CLOCK-PATH SLEW
# The limit that constraints/flow.sdc sets with set_max_transition
# -clock_path, in ps.
proc clock_path_slew_limit {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set limits [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text]
  if {[llength $limits] != 2} { error "$sdc: one set_max_transition -clock_path expected, found [expr {[llength $limits] / 2}]" }
  return [lindex $limits 1]
}

# Clock tree drivers whose output slew at the slow corner is over the bound
# get the next size up. Returns the number resized and the drivers over the
# bound at their largest size, as {instance slew} pairs. With apply 0 the
# drivers are counted and not resized.
proc size_clock_drivers {bound {apply 1}} {
  set steps {
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
  }
  set over {}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out $iterm }
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {$worst <= $bound} continue
    if {[dict exists $steps $master]} {
      if {$apply} { $inst swapMaster [[ord::get_db] findMaster [dict get $steps $master]] }
      incr resized
    } else {
      lappend over [list [$inst getName] $worst]
    }
  }
  puts "clock slew: $resized drivers sized up, [llength $over] over $bound ps at the largest size"
  return [list $resized $over]
}

# Every register and SRAM clock pin below clk, with its group: a dict from
# dbITerm to the group's dict. The walk passes buffers, inverters and clock
# gates, and a pin takes the group of its cell or of the nearest gate above it.
proc clock_sink_groups {groups} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock targets: no net on port clk" }
  set sinks [dict create]
  set queue [list [$port getNet] ""]
  while {[llength $queue]} {
    set queue [lassign $queue net gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set next [$inst getName]
      } elseif {[$master isBlock] || [$master isSequential]} {
        dict set sinks $iterm [clock_group_of $groups [$inst getName] $gate]
        continue
      } else {
        set next $gate
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] $next }
      }
    }
  }
  return $sinks
}

# A leaf driver over the limit at its largest size at global route is split:
# a twin of the same master on the same input takes the half of its sinks
# away from it (split at the median along the longer side of their box), and
# stands on the sink nearest to that half's centre, a spot inside a row that
# the legalizer settles. A driver whose sinks include a BUFx24 is an upper
# level and is not split (each twin loads the net above it), nor is a clock
# gate, whose registers take their group from its name. Needs
# split_groups from scan_enable.tcl.
proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [$out getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_SL"} { return 0 }
    lassign [$iterm getAvgXY] - x y
    lappend points [list [expr {double($x)}] [expr {double($y)}] $iterm]
  }
  if {[llength $points] < 2} { return 0 }
  lassign [split_groups $points [expr {([llength $points] + 1) / 2}] 1e12] near far
  lassign [$out getAvgXY] - driver_x driver_y
  lassign [centre $near] near_x near_y
  lassign [centre $far] far_x far_y
  if {abs($far_x - $driver_x) + abs($far_y - $driver_y) < abs($near_x - $driver_x) + abs($near_y - $driver_y)} {
    lassign [list $far $near $near_x $near_y] near far far_x far_y
  }
  set spot ""
  set best -1
  foreach point $far {
    set d [expr {abs([lindex $point 0] - $far_x) + abs([lindex $point 1] - $far_y)}]
    if {$best < 0 || $d < $best} {
      set best $d
      set spot [[lindex $point 2] getInst]
    }
  }
  set index 0
  while {[$block findInst "clkbuf_split_$index"] ne "NULL"} { incr index }
  set twin [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$index"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block "clkbuf_split_net_$index"]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$out getMTerm] getName]] connect $twin_net
  foreach point $far {
    [lindex $point 2] disconnect
    [lindex $point 2] connect $twin_net
  }
  lassign [$spot getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  return 1
}
