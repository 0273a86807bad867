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
foreach sram $srams {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $root_net} { error "[$sram getName]/clk is not on [$root_net getName]" }
  $pin disconnect
}

# TREE
# LVT BUFx12 throughout, on wires estimated as M5.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# The leaf nets are those below clk that reach registers through buffers alone,
# with no clock gate on the way.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
    }
  }
}
if {![llength $leaf_buffers]} { error "no leaf of the register tree found" }

# Each SRAM gets a buffer of its own beside its clock pin. It is first fed from
# the net that feeds the leaf buffer nearest the pin, and then moved up the tree
# one level at a time while the SRAM is clocked more than 15 ps after the mean of
# the registers at SS. The data SRAMs' pins are at the north edge, up to 110 um
# from any leaf, and a shared leaf net clocked them 180 ps late.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set buffer_width [$buffer_master getWidth]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set halo [expr {round($macro_halo_x * $dbu)}]
set core [$block getCoreArea]
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo + $row_height}]
  } else {
    set x [expr {[$box xMin] - $halo - $row_height - $buffer_width}]
  }
  set y [expr {min($pin_y, [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_buffer($sram) $buffer
  incr index
}

proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

set ::clock_tree_built 1
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] - - means
  set mean [expr {[dict get $means slow] * 1e12}]
  set moved 0
  foreach sram $srams {
    set buffer $sram_buffer($sram)
    set arrival [slow_arrival [$sram findITerm clk]]
    set source [[$buffer findITerm A] getNet]
    puts [format "round %d: %s clocked at %.1f ps, mean %.1f ps, from %s" $round [$sram getName] $arrival $mean [$source getName]]
    if {[info exists previous($sram)] && abs($arrival - $mean) > abs([lindex $previous($sram) 1] - $mean)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $previous($sram) 0]
      set done($sram) 1
      continue
    }
    if {$round == 3 || [info exists done($sram)] || $arrival < $mean + 15 || $source eq $root_net} continue
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set previous($sram) [list $source $arrival]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    incr moved
  }
  if {!$moved} break
}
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

write_db $::env(IBA_BUILD)/4_1_cts.odb
