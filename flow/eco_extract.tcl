source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/names.tcl
read_db $::env(IBA_BUILD)/5_2_route.odb
rename_clashing_nets [ord::get_db_block]

# EXTRACTION
# The platform's rules hold one process corner, model 0. Extraction runs in a
# session of its own, because it drops the router's patches from the database
# in memory, and the ECO must start from the routed database as written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(IBA_BUILD)/5_2_route.spef
