source $::env(FLOW_DIR)/settings.tcl
read_db $::env(IBA_BUILD)/5_1_grt.odb
set reports $::env(IBA_BUILD)/reports

# DETAILED ROUTE
# Guides come from the global route kept in the database.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Markers that the router leaves are counted here and judged at sign-off.
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set markers [regexp -all {violation type:} [read [open $reports/5_2_route_drc.rpt]]]
}
puts "router violations: $markers"

write_db $::env(IBA_BUILD)/5_2_route.odb
