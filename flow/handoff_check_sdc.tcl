# One hand-off SDC read by OpenSTA, alone, with the hand-off netlist and SPEF at the
# SDC's corner. Writes the worst setup and hold slack of every endpoint to
# IBA_CHECK_OUT for flow/handoff_check_sdc.py, which compares them with the last
# sign-off run. The analysis settings are those a sign-off session uses: on-chip
# variation, recovery and removal checks, clock gating checks. Nothing else is
# added: the SDC has to propagate its clock and set its own budgets.
if {[catch {
  source $::env(FLOW_DIR)/handoff_sta.tcl
  set corner $::env(IBA_CORNER)
  set sdc $::env(IBA_CHECK_SDC)
  set out_path $::env(IBA_CHECK_OUT)
  handoff_load_design $corner

  # Settings before the SDC, so that it can't be read with anything of this file's
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Any warning while reading (a name that matches nothing, an unknown option) fails.
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts $log
  if {$failed} { error "$sdc: $message" }
  set warnings [regexp -all -line -inline {^(Warning|\[WARNING).*$} $log]
  if {[llength $warnings]} { error "$sdc gave [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]" }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { error "$sdc leaves clock [get_full_name $clock] ideal" }
  }

  # Both edges of the clock must reach every register. A case analysis that holds
  # a clock gate's SE pin lets only the falling edge through the gate.
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    # Spare flip-flops have their clock tied low
    if {[string match spare_* [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] eq "0"} continue
    incr registers
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
        break
      }
    }
  }
  if {!$registers} { error "no register clock pin found" }
  if {[llength $unclocked]} {
    error "$sdc leaves [llength $unclocked] of $registers register clock pins without both clock edges,\
      e.g. [lrange $unclocked 0 2]"
  }
  puts "$sdc: both clock edges at all $registers register clock pins"

  file mkdir [file dirname $out_path]
  set out [open $out_path w]
  puts $out "# sdc $sdc corner $corner"
  puts $out [format "worst\tmax\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "worst\tmin\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set count 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set port [expr {[string first / $name] < 0}]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      puts $out [format "slack\t%s\t%s\t%d\t%.3f" $side $name $port $slack]
    }
    incr count
  }
  close $out
  puts "$out_path: $count endpoints"
} message]} {
  puts stderr "ERROR: $message"
  exit 1
}
exit 0
