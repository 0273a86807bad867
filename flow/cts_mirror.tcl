# Mirroring of the clock tree stage, in a session of its own on the legalized
# database that flow/cts.tcl wrote. Mirroring changes orientations only, to
# shorten wires; run in the session that built the tree, its choice between
# orientations of equal wire length depended on that session's history.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(IBA_BUILD)/4_1_cts_legal.odb
optimize_mirroring
global_connect
check_placement -verbose
check_supply
write_db $::env(IBA_BUILD)/4_1_cts.odb
