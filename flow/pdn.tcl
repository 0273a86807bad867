source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $::env(IBA_BUILD)/2_3_macros.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails and M2 followpins feed the rows. M5 and M6 straps are the stock ASAP7 pitch,
# which leaves over 90% of the M5 tracks on the south edge free for pins and reaches
# every row of the pin band. M7 joins them to the M8 and M9 meshes, which carry power
# only and take the bumps.
proc straps {layer pair} {
  lassign $pair width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps M5 $m5_strap
straps M6 $m6_strap
straps M7 $m7_strap
straps M8 $m8_strap
straps M9 $m9_strap

# Default cut arrays break V6 and V8 spacing, so those two connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width, joined by the core M5
# straps that pass over them. The grid takes no halo of its own: the cut rows already
# keep the followpins off the SRAMs, and a halo here leaves the rails of the rows
# beside them without a strap (PDN-0179).
define_pdn_grid -name sram -macro -cells [list $data_master $link_master] -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which the grid checks need.
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
check_supply

source $::env(FLOW_DIR)/bump_map.tcl

write_db $::env(IBA_BUILD)/2_4_pdn.odb
