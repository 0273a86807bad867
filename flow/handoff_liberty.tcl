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
# add to every arc from the clock port, and without its port loads, which it would
# add to every load of a clock-to-output table. The port budgets count from the
# built tree. The model holds no derate and no clock uncertainty: write_timing_model
# leaves them out.
set source_sdc $::env(IBA_ROOT)/constraints/func.sdc
set model_sdc $::env(HANDOFF_WORK)/model_func_$corner.sdc
file mkdir $::env(HANDOFF_WORK)
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
set left_out 0
set asynchronous {}
set file [open $model_sdc w]
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} { incr left_out; continue }

  # Synchronizer inputs
  # A port bounded by a maximum delay that ignores clock latency (rst_n, bist_start)
  # is made a false path, so that the model has no setup or hold arc on it.
  # write_timing_model drops the bound and would time the port as a single-cycle
  # path to its first synchronizer stage. The block meets the bound itself.
  if {[regexp {^\s*set_max_delay\s} $line]} {
    if {![regexp {^\s*set_max_delay\s+[0-9.]+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s*$} \
      $line -> port]} {
      error "$source_sdc: no model for '$line'"
    }
    lappend asynchronous $port
    puts $file "set_false_path -from \[get_ports $port\]"
    continue
  }
  puts $file $line
}
close $file
if {!$left_out} { error "$source_sdc has no driving cell or port load to leave out" }
puts "ports without arcs: [join $asynchronous {, }]"
set ::clock_tree_built 1
read_sdc_strict $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name iba_$corner -cell_name iba $liberty

# CHECK
# Each signal port must come out as a pin, one per bit of a bus, and each
# synchronizer input without an arc.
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
foreach port $asynchronous {
  if {![regexp "\\n\\s*pin\\(\"$port\"\\)\\s*\\{\[^\{\}\]*\\}" $text]} {
    error "$liberty has no pin $port, or gives it an arc"
  }
}
puts "$liberty: cell iba, $pins pins"
