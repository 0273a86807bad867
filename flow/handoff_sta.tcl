# Common to the hand-off checks that run in OpenSTA (sta): the hand-off netlist
# with the libraries of one corner and the hand-off SPEF.

# The platform's message list is written for OpenROAD, which names the tool.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source $::env(FLOW_DIR)/settings.tcl

proc handoff_load_design {corner} {
  switch $corner {
    slow { set libs $::slow_libs }
    fast { set libs $::fast_libs }
    default { error "unknown corner $corner" }
  }
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(IBA_HANDOFF)/iba.v
  link_design iba
  handoff_read_parasitics
}

# Every driver with a net must be annotated. Drivers without a net (the clock
# tree's dummy loads) have nothing to annotate.
proc handoff_read_parasitics {} {
  read_spef $::env(IBA_HANDOFF)/iba_nominal.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "report_parasitic_annotation not read:\n[string range $report 0 2000]"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial] || $partial != 0} {
    error "the SPEF annotates some nets in part:\n[string range $report 0 2000]"
  }
  set listed 0
  set missing {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "report_parasitic_annotation lists $name, which is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} { lappend missing $name }
  }
  if {$listed != $count} { error "report_parasitic_annotation counts $count drivers and lists $listed" }
  if {[llength $missing]} {
    error "the SPEF misses [llength $missing] driven nets, e.g. [lrange $missing 0 9]"
  }
  puts "SPEF: every driven net annotated ($count drivers without a net)"
}
