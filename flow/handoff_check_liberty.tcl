# The block's own port timing at one corner, in OpenSTA on the hand-off netlist and
# SPEF, for flow/handoff_check_liberty.py to compare with the timing model.
#
# The model is written without the SDC's driving cells and port loads, and
# write_timing_model leaves out derates and clock uncertainty. The block is timed
# here the same way: the functional SDC of this corner without those four kinds of
# command, the clock propagated, no input slew.
#
# For each input port and data edge, with a zero input delay:
#   setup constraint = period - worst setup slack, hold constraint = - worst hold slack
# For each output port and edge, at each load of IBA_CHECK_LOADS (fF) on all outputs:
#   clock-to-output = the latest arrival at the port from the clock's edge at its port.
# An input that the SDC bounds by a maximum delay ignoring clock latency feeds a
# synchronizer and has no setup arc in the model. For it the delay from the port to
# its first stage, with that stage's setup time, is written against the bound.
# Writes IBA_CHECK_OUT ('input PORT EDGE setup|hold PS', 'output PORT EDGE LOAD PS',
# 'constant PORT VALUE', 'bounded PORT EDGE BOUND PS'),
# and the same at the last load with the SDC's derates and uncertainty put back to
# IBA_CHECK_OUT.signoff, which the comparison prints for information.
if {[catch {
  source $::env(FLOW_DIR)/handoff_sta.tcl
  set corner $::env(IBA_CORNER)
  set handoff $::env(IBA_HANDOFF)
  set out_path $::env(IBA_CHECK_OUT)
  set loads $::env(IBA_CHECK_LOADS)
  handoff_load_design $corner

  # CONSTRAINTS
  set file [open $handoff/iba_func_$corner.sdc]
  set text [read $file]
  close $file
  set left_out {set_driving_cell set_load set_timing_derate set_clock_uncertainty}
  set model_sdc $::env(HANDOFF_WORK)/check_liberty_$corner.sdc
  set margins_sdc $::env(HANDOFF_WORK)/check_liberty_${corner}_margins.sdc
  set model [open $model_sdc w]
  set margins [open $margins_sdc w]
  set kept 0
  set bounds [dict create]
  foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
    if {$command eq "set_max_delay"} {
      if {![regexp {^\s*set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s*$} \
        $line -> bound port]} {
        error "iba_func_$corner.sdc: not read: $line"
      }
      dict set bounds $port $bound
    }
    if {$command in $left_out} {
      if {$command in {set_timing_derate set_clock_uncertainty}} { puts $margins $line; incr kept }
    } else {
      puts $model $line
    }
  }
  close $model
  close $margins
  if {!$kept} { error "iba_func_$corner.sdc has no derate or clock uncertainty" }
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]

  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
  }
  set outputs [get_ports -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} { error "the netlist has no data ports" }
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs

  # MEASURES
  # A port's slack is that of its worst path; an output pin's arrival its latest.
  proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }
  # A port that the SDC holds constant (set_case_analysis) has no arc. Every path
  # from a bounded port must end under its bound, not at a clocked check.
  proc write_inputs {out} {
    foreach port $::inputs {
      set name [get_full_name $port]
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        puts $out "constant\t$name\t$value"
        continue
      }
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {[dict exists $::bounds $name]} {
          set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
          if {![llength $ends] || ![finite $slack]} { error "$name $edge: no path under its bound" }
          foreach end $ends {
            if {![$end is_path_delay]} { error "$name $edge: a path to [get_full_name [$end pin]] is not under its bound" }
          }
          set bound [dict get $::bounds $name]
          puts $out [format "bounded\t%s\t%s\t%s\t%.3f" $name $edge $bound [expr {$bound - $slack}]]
        } elseif {[finite $slack]} {
          puts $out [format "input\t%s\t%s\tsetup\t%.3f" $name $edge [expr {$::period - $slack}]]
        }
        set slack [get_property $port slack_min_$edge]
        if {[finite $slack]} { puts $out [format "input\t%s\t%s\thold\t%.3f" $name $edge [expr {- $slack}]] }
      }
    }
  }
  proc write_outputs {out load} {
    foreach port $::outputs {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[finite $arrival]} { puts $out [format "output\t%s\t%s\t%s\t%.3f" $name $edge $load $arrival] }
      }
    }
  }

  set out [open $out_path w]
  puts $out "# corner $corner period $period"
  set first 1
  foreach load $loads {
    set_load $load $outputs
    # A load set after the first timing is only seen once the SPEF is read again.
    if {!$first} { handoff_read_parasitics }
    if {$first} { write_inputs $out }
    write_outputs $out $load
    set first 0
  }
  close $out

  read_sdc $margins_sdc
  set out [open $out_path.signoff w]
  puts $out "# corner $corner period $period"
  write_inputs $out
  write_outputs $out $load
  close $out
  puts "$out_path: [llength $inputs] inputs, [llength $outputs] outputs at loads $loads fF"
} message]} {
  puts stderr "ERROR: $message"
  exit 1
}
exit 0
