source $::env(FLOW_DIR)/settings.tcl

read_db $::env(IBA_PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc um {value} { expr {double($value) / $::dbu} }
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

# UTILIZATION
# Cells, taps and macros over the core. The outline was set from the placed
# netlist at RTL freeze to 52%, and the placed design must stay within a point of it.
set cell_area 0
set macro_area 0
set slvt 0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr instances
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; 52%% +/- 1)" \
  $utilization $cell_area $macro_area $core_area]
if {abs($utilization - 52) > 1} { fail $summary } else { pass $summary }

set share [expr {100.0 * $slvt / $instances}]
set summary [format "SLVT %.1f%% of %d instances (at most 25%%)" $share $instances]
if {$share > 25} { fail $summary } else { pass $summary }

# MACROS
# Inside the core, N or FN only, x on the site grid, y on the 2.16 um grid, no overlap,
# and no standard cell inside the keep-out around each.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { fail "expected 12 SRAMs, found [llength $macros]" }
set grid_y [expr {round($macro_grid_y * $dbu)}]
set bad 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is [$inst getOrient], not N or FN"; incr bad }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed"; incr bad }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"; incr bad
  }
  if {([$box xMin] - [$core xMin]) % $site || [$box yMin] % $grid_y} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site or row and track grid"; incr bad
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"; incr bad
    }
  }
}
if {!$bad} { pass "12 SRAMs inside the core, N or FN, on grid, apart" }

# Rows are cut on whole sites, so the keep-out is held to within one site in x.
set halo_x [expr {round($macro_halo_x * $dbu) - $site}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$box yMax]} {
      if {$intruders < 10} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
      incr intruders
    }
  }
}
if {!$intruders} { pass "keep-outs of $macro_halo_x by $macro_halo_y um around the SRAMs are clear" }

# The data SRAMs face their pair partner across a channel, each link SRAM below its data SRAM.
set data {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $data_master} { lappend data [list [[$inst getBBox] xMin] $inst] }
}
set data [lsort -integer -index 0 $data]
set bad 0
foreach entry $data orient {MY R0 MY R0 MY R0} port {0 1 2 3 4 5} {
  set inst [lindex $entry 1]
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -nocase {port[^0-9a-z]*([0-9]+)} $name -> number] || $number != $port} {
    fail "data SRAM $name stands where port $port belongs"; incr bad
  }
  if {[$inst getOrient] ne $orient} { fail "data SRAM $name should be [expr {$orient eq {MY} ? {FN} : {N}}]"; incr bad }
  if {[[$inst getBBox] yMax] + round(0.27 * $dbu) < [$core yMax]} { fail "data SRAM $name is not at the north edge"; incr bad }
}
if {!$bad} { pass "data SRAMs of ports 0 to 5 west to east along the north edge, pins facing their channel" }

# PINS
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "[$bterm getName] has [llength $pins] pins"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $x [$bterm getName] $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list $y [$bterm getName] $layer]
  } else {
    fail "[$bterm getName] is on neither the south nor the west edge"
  }
}

set expected_west {bist_done bist_fail bist_start clk ready rst_n scan_en test_mode}
set names {}
foreach pin $west {
  lappend names [lindex $pin 1]
  if {[lindex $pin 2] ne $west_layer} { fail "[lindex $pin 1] is on [lindex $pin 2], not $west_layer" }
}
if {[lsort $names] ne $expected_west} { fail "west edge holds [lsort $names]" } else { pass "west edge holds clock, reset, test and status pins on $west_layer" }
foreach pin $west {
  if {[lindex $pin 1] eq "clk" && abs([lindex $pin 0] - [$die yMax] / 2) > 5 * $dbu} {
    fail "clk is not at mid-height of the west edge"
  }
}

# South edge order: group rank, then bit order inside every bus.
proc rank {name} {
  if {[regexp {^mac([0-5])_} $name -> port]} { return $port }
  if {[regexp {^lane([01])_} $name -> lane]} { return [expr {6 + $lane}] }
  if {[regexp {^scan_(in|out)\[} $name]} { return 8 }
  return -1
}
set south [lsort -integer -index 0 $south]
set bad 0
set previous_rank 0
set previous_x -1
set spacing [expr {round($pin_track_spacing * 0.048 * $dbu)}]
foreach pin $south {
  lassign $pin x name layer
  set group [rank $name]
  if {$group < 0} { fail "$name does not belong on the south edge"; incr bad }
  if {$layer ne $south_layer} { fail "$name is on $layer, not $south_layer"; incr bad }
  if {$group < $previous_rank} { fail "$name is east of a later group"; incr bad }
  if {$x - $previous_x < $spacing} { fail "$name is closer than $pin_track_spacing tracks to its west neighbour"; incr bad }
  set previous_rank $group
  set previous_x $x
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { set position($bus,$bit) $x }
}
foreach key [array names position] {
  lassign [split $key ,] bus bit
  if {[info exists position($bus,[expr {$bit + 1}])] && $position($bus,[expr {$bit + 1}]) <= $position($key)} {
    fail "$bus\[[expr {$bit + 1}]\] is west of $bus\[$bit\]"; incr bad
  }
}
if {!$bad} { pass "[llength $south] south pins on $south_layer: MAC 0-5, lanes 0-1, scan, bits west to east, $pin_track_spacing tracks apart" }

# M5 tracks of the south edge: three quarters free of straps, every pin on a free one.
set layer [$tech findLayer $south_layer]
set clearance [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box yMin] > [$core yMin] + round(0.27 * $dbu)} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] $net]
    }
  }
}
set tracks 0
set free 0
foreach track [[$block findTrackGrid $layer] getGridX] {
  if {$track < [$core xMin] || $track > [$core xMax]} continue
  incr tracks
  set clear 1
  foreach strap $straps {
    if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} { set clear 0; break }
  }
  incr free $clear
}
set share [expr {100.0 * $free / $tracks}]
if {$share < 75} { fail [format "only %.1f%% of the south edge's M5 tracks are free" $share] } else {
  pass [format "%.1f%% of the south edge's M5 tracks are free of straps" $share]
}
set bad 0
foreach pin $south {
  foreach strap $straps {
    if {[lindex $pin 0] > [lindex $strap 0] && [lindex $pin 0] < [lindex $strap 1]} {
      fail "[lindex $pin 1] sits on an M5 strap"; incr bad
    }
  }
}
if {!$bad} { pass "south pins lie between the M5 straps" }

# Every row of the pin band is reached by M5 straps of both nets from the core edge.
foreach net {VDD VSS} {
  set xs {}
  foreach strap $straps {
    if {[lindex $strap 2] eq $net} { lappend xs [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] }
  }
  set xs [lsort -integer [concat [$core xMin] $xs [$core xMax]]]
  set widest 0
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { set widest [expr {max($widest, $b - $a)}] }
  set limit [expr {2 * [lindex $m5_strap 2]}]
  if {[llength $xs] < 3 || [um $widest] > $limit} {
    fail [format "$net M5 straps leave %.1f um of the pin band's rows unfed" [um $widest]]
  } else {
    pass [format "$net M5 straps reach the pin band's rows at most %.1f um apart" [um $widest]]
  }
}

# ROUTING LAYERS
# Signals on M1 to M7 in the flow's settings and in synthesis's config; M8 and M9
# hold only the supply nets.
set config [read [open $::env(FLOW_DIR)/config.mk]]
foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable = (\\S+)$" $config -> value] || $value ne $expected} {
    fail "config.mk does not set $variable = $expected"
  }
}
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7" || [[$tech findLayer $min_routing_layer] getRoutingLevel] < 1} {
  fail "settings route signals on $min_routing_layer to $max_routing_layer"
} else {
  pass "signals route on $min_routing_layer to $max_routing_layer"
}
set bad 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} { fail "pin [$bterm getName] is above $max_routing_layer"; incr bad }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
        fail "signal net [$net getName] has a special wire above $max_routing_layer"; incr bad
      }
    }
  }
}
foreach layer_name {M8 M9} {
  set nets {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} { lappend nets $net; break }
      }
    }
  }
  if {[lsort -unique $nets] ne {VDD VSS}} { fail "$layer_name does not carry both supply meshes" ; incr bad }
}
if {!$bad} { pass "M8 and M9 carry only VDD and VSS" }

# SCAN CHAINS
# Each chain is traced from scan_in through SI pins, buffers, inverters and the
# test_mode gate to its scan_out. Every scan flop is on exactly one chain, and every flop outside scan
# belongs to the reset synchronizer.
proc loads {net} {
  set found {}
  set nets [list $net]
  array set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists visited($net)]} continue
    set visited($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|AND2)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found [$bterm getName] }
    }
  }
  return $found
}

set lengths {}
set on_chain 0
set bad 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set next [loads [$port getNet]]
  set length 0
  while {1} {
    if {[llength $next] != 1} {
      set names {}
      foreach item $next { lappend names [expr {[string match scan_* $item] ? $item : [$item getName]}] }
      fail "chain $chain branches or stops after $length flops: $names"; incr bad; break
    }
    set step [lindex $next 0]
    if {[string match "scan_out*" $step]} {
      if {$step ne "scan_out\[$chain\]"} { fail "chain $chain ends on $step"; incr bad }
      break
    }
    if {[info exists seen($step)]} { fail "chain $chain loops at [$step getName]"; incr bad; break }
    set seen($step) $chain
    incr length
    set next [loads [[$step findITerm QN] getNet]]
  }
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
set spare_flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend others [$inst getName]
  }
}
if {$on_chain != $scan_flops} { fail "$on_chain of $scan_flops scan flops are on the chains" ; incr bad }
if {[llength $others] != 2} { fail "flops outside scan should be the two synchronizer stages: $others"; incr bad }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} { fail "scan chains range from $shortest to $longest flops"; incr bad }
if {!$bad} { pass "$scan_chain_count scan chains of $shortest to $longest flops hold all $scan_flops scan flops; outside scan: [join $others {, }]" }

# SPARE FLOPS
# Spare cells (flow/spares.tcl) stay off the chains. Their clock, data, scan
# input and scan enable must sit on the net of a spare tie cell, which holds
# them low and keeps them out of scan and of the clock tree.
proc spare_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} { return 0 }
  set tie [lindex $drivers 0]
  return [expr {[string match TIELO* [[$tie getMaster] getName]] && [string match spare_* [$tie getName]]}]
}
set bad 0
foreach inst $spare_flops {
  foreach pin {CLK D SI SE} {
    if {![spare_tie [[$inst findITerm $pin] getNet]]} {
      if {$bad < 10} { fail "$pin of spare flop [$inst getName] is not on a spare tie net" }
      incr bad
    }
  }
}
if {!$bad} { pass "[llength $spare_flops] spare flops off the chains, CLK, D, SI and SE on spare tie nets" }

if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
puts "all floorplan checks passed"
