source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(IBA_NETLIST)
link_design iba

read_sdc_strict $::env(IBA_SDC)
check_constraints "synthesized netlist"

# DIE AND CORE
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_x1 $die_y1 \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [llength [$block getRows]]]
if {[llength [$block getRows]] != $core_rows} {
  error "expected $core_rows rows, got [llength [$block getRows]]"
}

write_db $::env(IBA_BUILD)/2_1_floorplan.odb
