source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set input_db $::env(IBA_BUILD)/2_5_pins.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Synthesis buffers are taken out so that placement and repair buffer from the
# placed wires. Tie cells get one per load.
remove_buffers
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie
}

# DENSITY
# The target is the cells' share of the free rows plus a margin, so that each unit
# can gather beside its pins and SRAMs while leaving room for repair buffers, the
# clock tree and hold buffers.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set fill [expr {$cell_area / $row_area}]
set density [expr {min(0.90, $fill + $place_density_margin)}]
puts [format "cells fill %.1f%% of the rows, placement density %.2f" [expr {100 * $fill}] $density]

source $::env(FLOW_DIR)/place_regions.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(IBA_BUILD)/3_1_global.odb
