source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set corner $::env(IBA_CORNER)
set liberty $::env(IBA_HANDOFF)/iba_$corner.lib

# LIBRARIES
# One corner to a session. With both corners loaded the model takes the slow
# clock-to-output into the fast view, which hides hold at the top.
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(IBA_BUILD)/6_final.odb

# PARASITICS
# A net or pin of the SPEF that the netlist lacks is only a warning to read_spef.
utl::teeStringBegin
read_spef $::env(IBA_HANDOFF)/iba_nominal.spef
set log [utl::teeStringEnd]
set misses [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
if {[llength $misses]} {
  error "the SPEF does not match the netlist in [llength $misses] places:\n[join [lrange $misses 0 9] \n]"
}

# CONSTRAINTS
# The functional SDC without its driving cells, which the model would otherwise
# add to every arc from the clock port. The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc_strict $::env(IBA_BUILD)/handoff_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name iba_$corner -cell_name iba $liberty

# CHECK
# Each signal port must come out as a pin, one per bit of a bus.
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {\n\s*cell\s*\(\s*"?iba"?\s*\)} $text]} { error "$liberty has no cell iba" }
set pins [regexp -all {\n\s*pin\s*\(} $text]
if {$pins != $ports} { error "$liberty has $pins pins, the netlist $ports ports" }
puts "$liberty: cell iba, $pins pins"
