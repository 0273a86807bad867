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

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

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
