source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set input_db $::env(IBA_BUILD)/4_1_cts.odb
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
set reports $::env(IBA_BUILD)/reports

# CAPACITY
# The platform's 25% reduction on every signal layer.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# GLOBAL ROUTE
# An overflow stops the stage. The congested database is kept beside the report
# so that the map can be read in the GUI.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt} message]} {
  write_db $::env(IBA_BUILD)/5_1_grt_failed.odb
  error "global route: $message"
}

# REPAIR ON ROUTED WIRES
# Slew, setup, then hold. From this stage's estimate to the extraction of the
# detailed route, setup lost 30 ps (R8 to R10: -5.7 to -35.9 ps), and the
# ECO's repair on the routed database then costs a second route of the whole
# die (run E6). Setup is therefore repaired with 20 ps of margin here, and hold
# with 10 ps at both corners. Hold repair on these parasitics made no step in
# 12 minutes on 1,083 endpoints with the old tree (runs R1 and R6); the tree of
# run C13 leaves far fewer.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# The repair leaves resized and new cells where they overlap others: they are
# legalized with the whole die, and their nets routed again. In W1R, after
# 2,814 hold buffers, this moved cells by up to 36.2 um and the incremental
# route took setup from +3.3 to -1448.9 ps around the data SRAMs' pins; the
# stage stops if this step costs more than 30 ps of setup.
# In W4 the legalization cost 44.3 ps (+12.70 to -31.56 ps) on port 3's free
# map, where an AOI211x1 and a BUFx6f with 16 loads drove wires that grew
# once their cells moved. Setup is therefore repaired once more on the
# legalized routes, and that repair's cells legalized in turn, before the
# guard is read.
set setup_after_repair [expr {[sta::worst_slack_cmd max] * 1e12}]
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup_after_legalizing [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "legalization %d: setup after the repair %.2f ps, after its legalization %.2f ps" \
    $pass $setup_after_repair $setup_after_legalizing]
  if {$pass == 2 || $setup_after_legalizing >= $setup_after_repair - 30.0} break
  repair_timing -setup -setup_margin 20 -repair_tns 100
}
if {$setup_after_legalizing < $setup_after_repair - 30.0} {
  write_db $::env(IBA_BUILD)/5_1_grt_failed.odb
  error [format "legalizing the repair cost %.1f ps of setup" [expr {$setup_after_repair - $setup_after_legalizing}]]
}

# CLOCK-PATH SLEW
# The tree stage built the tree to the limit less 4 ps on placement
# estimates. On this stage's routes a driver over the limit less 2 ps is
# sized up, and one at its largest size is split if it drives leaves; then
# the changed nets are routed again, up to five rounds. A driver of the
# levels above the leaves is not given a repeater: in W4 the five repeaters
# of the rounds put a BUFx24 stage ahead of whole subtrees and took lane 1's
# registers from +29.4 to +54.5 ps off the mean arrival at SS, and ports 4
# and 5's input registers to +31.3 and +24.6 ps, against sign-off's port
# skew limit of 50 ps. A driver still over after the rounds is written to
# 5_1_clock_slew.rpt and the stage goes on: the project's clock-path slew
# check at sign-off (own-clock-slew) judges every tree pin on the final
# extraction and fails there.
# Only the new and resized tree cells move when the round is legalized: every
# other placed cell is LOCKED for detailed_placement and PLACED again after
# it. In W1 the first round also legalized the repair's cells (up to 36 um,
# 2,649 um in all), the nets of the moved cells were routed again around the
# congestion of the SRAM pins, and a data SRAM's read data net took guides
# over 160 um (setup -1523 ps). The repair's cells are now legalized on
# their own first, as in release 1.2's flow.
# The stage stops if the rounds cost more than 30 ps of setup. The rounds
# follow the repair: run before it, they left the resizer with
# "inconsistent parasitics state" (EST-0104) at repair_design.
source $::env(FLOW_DIR)/clock_common.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set slew_bound [expr {[clock_path_slew_limit $::env(IBA_SDC)] - 2.0}]
set setup_before_rounds [expr {[sta::worst_slack_cmd max] * 1e12}]
set changed 1
for {set round 0} {$round < 5 && $changed} {incr round} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  lassign [size_clock_drivers $slew_bound] resized over
  set split 0
  foreach entry $over {
    incr split [split_clock_driver [[ord::get_db_block] findInst [lindex $entry 0]]]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_rounds.rpt
  estimate_parasitics -global_routing
  puts "clock slew round $round: $resized sized up, $split split, [llength $locked] cells held"
  set changed [expr {$resized + $split}]
}
lassign [size_clock_drivers $slew_bound 0] resized over
set report [open $reports/5_1_clock_slew.rpt w]
puts $report "clock-path slew bound $slew_bound ps at SS on global routes, after the rounds"
puts $report "drivers still to size: $resized"
foreach entry $over { puts $report "over at the largest size: [lindex $entry 0] [format %.1f [lindex $entry 1]] ps" }
close $report
if {$resized || [llength $over]} {
  puts "WARNING: clock slew over $slew_bound ps at global route: $resized drivers to size, [lrange $over 0 9] (5_1_clock_slew.rpt)"
}
set setup_after_rounds [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "setup before the slew rounds %.2f ps, after %.2f ps" $setup_before_rounds $setup_after_rounds]
if {$setup_after_rounds < $setup_before_rounds - 30.0} {
  write_db $::env(IBA_BUILD)/5_1_grt_failed.odb
  error [format "the clock slew rounds cost %.1f ps of setup" [expr {$setup_before_rounds - $setup_after_rounds}]]
}

global_connect
check_placement -verbose
check_supply

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_1_grt_timing.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $reports/5_1_grt_timing.rpt
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

write_db $::env(IBA_BUILD)/5_1_grt.odb
