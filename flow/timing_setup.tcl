# Liberty, constraints and parasitic estimates for the stages that time the design.
# The database is read first, then the constraints. A stage that sets
# timing_corners to {slow fast} times and repairs both corners at once.
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
} else {
  foreach lib $slow_libs { read_liberty $lib }
}
read_db $input_db
read_sdc_strict $::env(IBA_SDC)

source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um. The trunk and upper levels
# route on M5 to M7.
set_wire_rc -clock -layers {M5 M6 M7}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
