source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set input_db $::env(IBA_BUILD)/3_3_place.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(IBA_BUILD)/reports

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well
# ahead of their registers. Their clock pins leave the net while the tree is built
# and are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set root_net [[$block findBTerm clk] getNet]

# PORT BUFFER
# The port drives one BUFx24 beside its pin. Left to drive the long root wires
# itself from the BUFx4 of the SDC, the port took 86 ps.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_port]
set clock_net [odb::dbNet_create $block clk_root]
$clock_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $clock_net
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set port_y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
$port_buffer setLocation [$core xMin] $port_y
$port_buffer setPlacementStatus PLACED
set root_net $clock_net

foreach sram $srams {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $root_net} { error "[$sram getName]/clk is not on [$root_net getName]" }
  $pin disconnect
}

# GATED BRANCHES
# Each clock gate's output gets a tree of its own first. The gates then leave the
# root net, so that the tree builder makes one register tree below clk instead of
# a separate tree for the gates, and each gate is hung on that tree afterwards at
# the level that clocks its registers with the free ones.
set tree_buffer BUFx12_ASAP7_75t_L
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  }
}
if {![llength $gates]} { error "no clock gate on [$root_net getName]" }

# Each gate stands at the centre of its registers, so that its tree starts there.
set gated_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "[$gate getName] clocks nothing" }
  set master [$gate getMaster]
  set core [$block getCoreArea]
  set x [expr {min(max($sum_x / $count - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  lappend gated_nets [$net getName]
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}

# TREES
# LVT BUFx12 throughout, on wires estimated as M5.
clock_tree_synthesis -clk_nets [join [concat [list [$root_net getName]] $gated_nets] " "] \
  -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets

# HOOKS ON THE REGISTER TREE
# The leaf nets are those below clk that reach registers through buffers alone.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaf_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend nets $next }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $root_net} {
    lappend leaf_buffers [driver_of $net]
  }
}
if {![llength $leaf_buffers]} { error "no leaf of the register tree found" }

# Each gate and each SRAM gets a BUFx12 of its own beside its clock pin. The SRAMs'
# pins are at the north edge, up to 110 um from any leaf of the register tree.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set buffer_width [$buffer_master getWidth]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set halo [expr {round($macro_halo_x * $dbu)}]
set core [$block getCoreArea]

proc hook_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc hook {block master name pin x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set hooks {}
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo + $row_height}]
  } else {
    set x [expr {[$box xMin] - $halo - $row_height - $buffer_width}]
  }
  set y [expr {min($pin_y, [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set buffer [hook $block $buffer_master "clkbuf_sram_$index" $pin $x $y]
  dict set hooks $buffer [list $pin]
  incr index
}

foreach gate $gates {
  set pin [$gate findITerm CLK]

  # The gate's registers, through its own tree
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend sinks $iterm
      }
    }
  }
  dict set hooks $gate $sinks
}

# HOOK TREE
# The hooks get a small tree of their own from the clock port, built like the
# scan enable tree, and each is then delayed to the free registers' arrival.
source $::env(FLOW_DIR)/scan_enable.tcl
set points {}
dict for {hook sinks} $hooks {
  set pin [hook_pin $hook]
  lassign [$pin getAvgXY] - x y
  lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
}
set level 0
while {[llength $points] > 4} {
  set groups [split_groups $points 6 [expr {$level == 0 ? 60.0 : 1000.0}]]
  set points [build_level $block $groups $buffer_master clkbuf_hook $level]
  incr level
}
foreach point $points {
  [lindex $point 2] connect $root_net
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_hook_* [$inst getName]]} {
    [output_net $inst] setSigType CLOCK
  }
}
global_connect

# SPREAD
# Leaf buffers of interleaved branches, such as the entries of one FIFO, land on
# the same spots, and a column of them left no M2 and M3 tracks for their own
# leaf wires in run S2. No two clock buffers are left within 3 um by 1 um of
# each other before legalization.
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_cells $inst }
}
set pitch_x [expr {round(3.0 * $dbu)}]
set pitch_y [expr {round(1.0 * $dbu)}]
set taken {}
set spread 0
foreach inst [lsort -command {apply {{a b} {expr {[$a getName] < [$b getName] ? -1 : 1}}}} $clock_cells] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} continue
  lassign [$inst getLocation] x y
  set found 0
  for {set ring 0} {$ring < 8 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      foreach dy [list [expr {-$ring}] $ring] {
        set cell_x [expr {$x / $pitch_x + $dx}]
        set cell_y [expr {$y / $pitch_y + $dy}]
        if {![dict exists $taken "$cell_x,$cell_y"]} {
          dict set taken "$cell_x,$cell_y" 1
          if {$dx || $dy} {
            set new_x [expr {min(max($x + $dx * $pitch_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set new_y [expr {min(max($y + $dy * $pitch_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $new_x $new_y
            incr spread
          }
          set found 1
          break
        }
      }
    }
  }
}
puts "spread: [llength $clock_cells] clock cells, $spread moved"
detailed_placement

# BALANCE
# A hook that clocks its sinks early gets one more BUFx12 in front of it each
# round, and one that is late loses one. If hooks are late before any delay, the
# register tree itself is delayed at its root.
proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "no clock arrives at [get_full_name $pin]" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [slow_arrival $iterm]}] }
  return [expr {$total / [llength $iterms]}]
}

proc insert_delay {block master name pin} {
  set inst [$pin getInst]
  set feed [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set free_pins {}
foreach leaf $leaf_buffers {
  foreach iterm [[output_net $leaf] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend free_pins $iterm
    }
  }
}

set ::clock_tree_built 1
set delay_index 0
set root_delays 0
set tolerance 12.0
set delay_step 22.0                             ;# one BUFx12 into one pin at SS
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean_arrival $free_pins]
  set offsets {}
  set report {}
  set worst 0.0
  set late 0.0
  dict for {hook sinks} $hooks {
    set offset [expr {[mean_arrival $sinks] - $target}]
    dict set offsets $hook $offset
    lappend report [list [$hook getName] $offset]
    set worst [expr {max($worst, abs($offset))}]
    set pin [hook_pin $hook]
    if {![string match clkbuf_delay_* [[driver_of [$pin getNet]] getName]]} {
      set late [expr {max($late, $offset)}]
    }
  }
  puts [format "balance round %d: free registers at %.1f ps, worst hook %.1f ps off, latest undelayed %.1f ps" \
    $round $target $worst $late]
  foreach entry [lrange [lsort -real -decreasing -index 1 $report] 0 4] {
    puts [format "  %s %+.1f ps" {*}$entry]
  }

  # Hooks late without any delay of their own: the register tree waits.
  if {$late > $tolerance && $root_delays < 6} {
    set root_buffer ""
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match clkbuf_hook_* [$inst getName]]} { set root_buffer $inst }
    }
    insert_delay $block $buffer_master "clkbuf_root_delay_$root_delays" [$root_buffer findITerm A]
    incr root_delays
    continue
  }

  set changed 0
  dict for {hook offset} $offsets {
    set pin [hook_pin $hook]
    set driver [driver_of [$pin getNet]]
    if {$offset < -$tolerance} {
      set steps [expr {max(1, round(-$offset / $delay_step))}]
      for {set step 0} {$step < $steps} {incr step} {
        insert_delay $block $buffer_master "clkbuf_delay_$delay_index" $pin
        incr delay_index
      }
      incr changed
    } elseif {$offset > $tolerance && [string match clkbuf_delay_* [$driver getName]]} {
      set feed [[$driver findITerm A] getNet]
      set delay_net [$pin getNet]
      $pin disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $delay_net
      $pin connect $feed
      incr changed
    }
  }
  if {!$changed} break
}
puts "balance: $root_delays delay buffers at the register tree's root, [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_delay_*]] in front of hooks"
global_connect

# SCAN ORDER
# Chains are reordered along the leaves of the tree (flow/scan_restitch.tcl). In C2,
# with the placement order alone, 6,402 of the 10,300 endpoints that needed hold
# buffers were scan inputs.
source $::env(FLOW_DIR)/scan_restitch.tcl
restitch_chains $block $scan_chain_count $::env(IBA_BUILD)/scan_chains.txt

# HOLD CELLS
# The platform's list bars every *xp* cell, the HB delay cells too. Hold repair may
# use the LVT ones, which give more delay per cell than a chain of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc_strict $::env(IBA_SDC)
estimate_parasitics -placement

report_clock_skew > $reports/4_1_cts_clock.rpt
report_clock_latency >> $reports/4_1_cts_clock.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup first, then hold at both corners. The 5 ps hold margin covers the step
# from placement estimates to extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

# LEGALIZE
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_constraints "clock tree"
check_supply
write_db $::env(IBA_BUILD)/4_1_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew >> $reports/4_1_cts_clock.rpt
report_clock_latency >> $reports/4_1_cts_clock.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/4_1_cts_timing.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $reports/4_1_cts_timing.rpt
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/4_1_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_1_cts_electrical.rpt
