source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set input_db $::env(IBA_BUILD)/3_2_stitched.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set reports $::env(IBA_BUILD)/reports
file mkdir $reports

# REPAIR
# Ports are buffered only now, after the scan outputs have left their tie cell.
buffer_ports -inputs -outputs
source $::env(FLOW_DIR)/scan_enable.tcl
build_scan_enable_tree [ord::get_db_block] scan_en
estimate_parasitics -placement
repair_design

# LEGALIZE
# Global placement can leave a few cells over an SRAM, up to 50 um from the nearest
# row, beyond the legalizer's default reach of 500 sites and 100 rows.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
global_connect
check_placement -verbose
check_constraints "placed netlist"
check_supply

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/3_3_place_timing.rpt
report_tns >> $reports/3_3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/3_3_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/3_3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_place_electrical.rpt
report_worst_slack -max
report_tns

write_db $::env(IBA_BUILD)/3_3_place.odb
