source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/names.tcl
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# FILL
# Plain fillers only, of both threshold voltages so that each gap takes its
# neighbours' implant. Decap cells carry M1 shapes that can break spacing to the
# routed wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply

# NAMES
rename_clashing_nets $block

# FINAL VIEWS
# The DEF goes next to the layer file that the GDS step writes, whose LEF paths
# count from the DEF's folder.
write_db $::env(IBA_BUILD)/6_final.odb
write_def $::env(IBA_BUILD)/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $::env(IBA_BUILD)/6_final.v
