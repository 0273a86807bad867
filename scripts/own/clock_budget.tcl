# Clock arrival at every register and SRAM clock pin, at one corner, and its
# deviation from the pin's target latency in the clock targets table.
# Environment: OWN_ODB, OWN_SPEF, OWN_SDC, OWN_CORNER (SS, TT or FF), OWN_TABLE,
# the file that gets one line a clock pin, OWN_CLOCK_TARGETS, the table, and
# OWN_PORT_LIMIT in ps. The summary lines start with "CLOCK";
# scripts/own/clock_budget.sh reads them and gives the verdict.
# One corner a session, because delays of several loaded corners mix.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set corner $::env(OWN_CORNER)

proc stop {reason} {
  puts "CLOCK FAIL $reason"
  exit 1
}

# EXTRACTION
# As for the hand-off: the platform's rules hold one process corner, model 0,
# and every timing corner reads the one SPEF.
if {$corner eq "extract"} {
  read_db $::env(OWN_ODB)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(OWN_SPEF)
  if {![file exists $::env(OWN_SPEF)] || ![file size $::env(OWN_SPEF)]} {
    stop "extraction wrote no parasitics: the database has no routed nets"
  }
  puts "CLOCK EXTRACTED $::env(OWN_SPEF)"
  exit 0
}

# CLOCK TARGETS
# Read before anything else, so that a broken table stops the session at once.
# The targets hold at SS, and TT and FF are measured against the same ones.
if {[catch {read_clock_targets $::env(OWN_CLOCK_TARGETS)} groups]} { stop $groups }
set default_group ""
foreach group $groups {
  if {[dict get $group kind] eq "default"} { set default_group [dict get $group name] }
}

# LIBERTY
# The TT cell libraries carry the SS names with _TT_. The SRAMs have one view,
# which every corner reads.
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs [string map {_SS_ _TT_} $slow_libs] }
  FF { set libs $fast_libs }
  default { stop "unknown corner $corner" }
}
foreach lib $libs {
  if {![file readable $lib]} { stop "missing input $lib" }
  read_liberty $lib
}

# DATABASE, PARASITICS, CONSTRAINTS
# With ::clock_tree_built set, the constraints propagate the clock and count the
# port budgets from the mean arrival, as in the flow after the tree.
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc_strict $::env(OWN_SDC)

# CLOCK NETWORK IN THE LAYOUT
# The nets from the clk port down to the sinks, through buffers, inverters and
# the clock gates. A sink is a flip-flop or an SRAM; a pin below an ICG is gated.
set root [[$block findBTerm clk] getNet]
if {$root eq "NULL"} { stop "no net on port clk" }
set clock_nets {}
set sink_net [dict create]
set sink_gated [dict create]
set sink_sram [dict create]
set queue [list $root 0]
while {[llength $queue]} {
  set queue [lassign $queue net gated]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set next 1
    } elseif {[$master isBlock] || [$master isSequential]} {
      dict set sink_net $iterm [$net getName]
      dict set sink_gated $iterm $gated
      dict set sink_sram $iterm [$master isBlock]
      continue
    } else {
      set next $gated
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] $next }
    }
  }
}

# GROUPS
# The shared walk gives every pin its group, and must find the same pins. A pin
# that two groups claim stops the check.
if {[catch {clock_sink_groups $groups} sink_group]} { stop $sink_group }
dict for {iterm group} $sink_group {
  if {![dict exists $sink_net $iterm]} {
    stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has a group but was not found below clk"
  }
}
if {[dict size $sink_group] != [dict size $sink_net]} {
  stop "[dict size $sink_net] clock pins below clk, [dict size $sink_group] with a group"
}
foreach group $groups {
  set name [dict get $group name]
  set claimed 0
  dict for {iterm sink} $sink_group {
    if {[dict get $sink name] eq $name} {
      set claimed 1
      break
    }
  }
  if {!$claimed} { stop "group '$name' ([dict get $group kind] [dict get $group match]) claims no clock pin" }
}

# Flip-flops off clk, such as the spares tied low, are not measured.
set off_clock 0
set off_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[dict exists $sink_net $iterm]} { set clocked 1 }
  }
  if {$clocked} continue
  incr off_clock
  incr off_spares [string match spare_* [$inst getName]]
}

# Every clock net must be routed and have its parasitics in the SPEF.
set unrouted {}
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  stop "[llength $unrouted] of [llength $clock_nets] clock nets not routed, first [lindex $unrouted 0]"
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set clock_names [dict create]
foreach net $clock_nets { dict set clock_names [$net getName] 1 }
set bare {}
foreach line [split $annotation \n] {
  # Pin lines name a driver; the dummy loads of the tree drive no net.
  set pin [get_pins -quiet [lindex [string trim $line] 0]]
  if {$pin eq ""} continue
  set net [$pin net]
  if {$net ne "NULL" && [dict exists $clock_names [get_full_name $net]]} { lappend bare [get_full_name $net] }
}
if {[llength $bare]} {
  stop "[llength $bare] clock nets without parasitics in $::env(OWN_SPEF), first [lindex $bare 0]"
}

# ARRIVALS
# The arrival at a pin is midway between its early and late latency of the
# active edge, as the constraints take it for the mean.
set latencies [::clock_arrival::latencies {}]
if {![dict exists $latencies clk]} { stop "clk reaches no register: not propagated" }
# Pins are named as the timer names them, and matched to the layout's pins.
set arrival [dict create]
set net_of [dict create]
set gated_of [dict create]
set sram_of [dict create]
set label_of [dict create]
set group_of [dict create]
set timed [dict create]
dict for {pin corners} [dict get $latencies clk] {
  if {[dict size $corners] != 1} { stop "[dict size $corners] corners loaded, one expected" }
  set label [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $sink_net $iterm]} { stop "$label is timed but not found below clk in the layout" }
  dict set arrival $label [expr {1e12 * [lindex $corners 1]}]
  dict set net_of $label [dict get $sink_net $iterm]
  dict set gated_of $label [dict get $sink_gated $iterm]
  dict set sram_of $label [dict get $sink_sram $iterm]
  dict set group_of $label [dict get $sink_group $iterm]
  dict set label_of [get_full_name [$pin instance]] $label
  dict set timed $iterm 1
}
dict for {iterm net} $sink_net {
  if {![dict exists $timed $iterm]} {
    stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is below clk in the layout but has no arrival"
  }
}

# For comparison in the log only: the timer's own report, early and late with
# the derates.
report_clock_latency -digits 1

# PORT REGISTERS
# The first register behind each MAC and lane input, and the register that
# drives each MAC, lane and status output: the ports with a budget counted from
# the mean arrival. Clock, reset, bist_start, scan and test pins are left out.
set port_inputs [get_ports -quiet {mac*_valid mac*_start mac*_end mac*_bytes* mac*_prio* mac*_data* lane*_credit}]
set port_outputs [get_ports -quiet {mac*_credit mac*_pause* lane*_valid lane*_start lane*_end lane*_bytes* lane*_port* lane*_prio* lane*_error lane*_data* ready bist_done bist_fail}]
if {![llength $port_inputs] || ![llength $port_outputs]} { stop "no MAC or lane ports found" }
set port_sink [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] {
  set inst [get_full_name [$pin instance]]
  if {[dict exists $label_of $inst]} { dict set port_sink [dict get $label_of $inst] input }
}
set inputs_found [dict size $port_sink]
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled] {
  set label [get_full_name $pin]
  if {[dict exists $arrival $label]} {
    dict set port_sink $label [expr {[dict exists $port_sink $label] ? "both" : "output"}]
  }
}
if {!$inputs_found || [dict size $port_sink] == $inputs_found} {
  stop "port registers not found: $inputs_found behind inputs, [expr {[dict size $port_sink] - $inputs_found}] at outputs"
}

# FIGURES
# The base is the mean arrival of the default group, and a pin's deviation is
# its arrival less the base and its group's target. Insertion is the mean over
# every flip-flop, which the port budgets count from, SRAMs left out.
set base_sum 0.0
set base_count 0
set register_sum 0.0
set registers 0
set srams 0
set gated 0
foreach {label time} $arrival {
  if {[dict get $sram_of $label]} {
    incr srams
  } else {
    incr registers
    set register_sum [expr {$register_sum + $time}]
  }
  if {[dict get $group_of $label kind] eq "default"} {
    incr base_count
    set base_sum [expr {$base_sum + $time}]
  }
  incr gated [dict get $gated_of $label]
}
set layout_srams 0
foreach inst [$block getInsts] { incr layout_srams [[$inst getMaster] isBlock] }
if {$srams != $layout_srams} { stop "$srams of $layout_srams SRAMs clocked from clk" }
if {!$registers} { stop "no flip-flop clocked from clk" }
if {!$base_count} { stop "no clock pin in the default group '$default_group'" }
set base [expr {$base_sum / $base_count}]
set register_mean [expr {$register_sum / $registers}]

set deviation [dict create]
foreach {label time} $arrival {
  dict set deviation $label [expr {$time - $base - [dict get $group_of $label target]}]
}
set sorted [lsort -real -stride 2 -index 1 $deviation]
lassign [lrange $sorted 0 1] first_pin low
lassign [lrange $sorted end-1 end] last_pin high

# By group
foreach group $groups {
  set name [dict get $group name]
  set group_count($name) 0
  set group_sum($name) 0.0
  set group_low($name) 1e9
  set group_high($name) -1e9
  set group_outside($name) {}
}
set outside {}
foreach {label value} $deviation {
  set group [dict get $group_of $label]
  set name [dict get $group name]
  incr group_count($name)
  set group_sum($name) [expr {$group_sum($name) + $value}]
  set group_low($name) [expr {min($group_low($name), $value)}]
  set group_high($name) [expr {max($group_high($name), $value)}]
  set beyond [expr {max([dict get $group low] - $value, $value - [dict get $group high])}]
  if {$beyond > 0} {
    lappend outside [list $beyond $value $label]
    lappend group_outside($name) [list $beyond $value $label]
  }
}
set outside [lsort -real -decreasing -index 0 $outside]

set table [open $::env(OWN_TABLE) w]
puts $table "# Generated by scripts/own/clock_budget.tcl at $corner from $::env(OWN_ODB), $::env(OWN_SPEF) and $::env(OWN_CLOCK_TARGETS)"
puts $table [format "# base %.1f ps, the mean arrival of group %s" $base $default_group]
puts $table "# arrival_ps deviation_ps gated port pin net group"
set ranked {}
foreach {label value} $sorted {
  set port [expr {[dict exists $port_sink $label] ? [dict get $port_sink $label] : "-"}]
  puts $table [format "%.1f %+.1f %d %s %s %s %s" [dict get $arrival $label] $value [dict get $gated_of $label] \
    $port $label [dict get $net_of $label] [dict get $group_of $label name]]
  lappend ranked [list [expr {abs($value)}] $value $label]
}
close $table

# Group names can hold spaces, so they end every line that carries one.
puts [format "CLOCK pins %d registers %d srams %d gated %d clock_nets %d off_clock %d spares %d" \
  [dict size $arrival] $registers $srams $gated [llength $clock_nets] $off_clock $off_spares]
puts [format "CLOCK base %.1f count %d insertion %.1f skew %.1f low %+.1f high %+.1f earliest %s latest %s latest_net %s group %s" \
  $base $base_count $register_mean [expr {$high - $low}] $low $high $first_pin $last_pin [dict get $net_of $last_pin] $default_group]
foreach group $groups {
  set name [dict get $group name]
  set worst [lindex [lsort -real -decreasing -index 0 $group_outside($name)] 0]
  if {![llength $worst]} { set worst {0 0 -} }
  puts [format "CLOCK group %d %+.1f %+.1f %+.1f %.1f %+.1f %+.1f %d %+.1f %s %s" $group_count($name) \
    [expr {$group_sum($name) / $group_count($name)}] $group_low($name) $group_high($name) \
    [dict get $group target] [dict get $group low] [dict get $group high] \
    [llength $group_outside($name)] [lindex $worst 1] [lindex $worst 2] $name]
}
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $item - value label
  puts [format "CLOCK worst %.1f %+.1f %s %s %s" [dict get $arrival $label] $value $label \
    [dict get $net_of $label] [dict get $group_of $label name]]
}
puts "CLOCK outside [llength $outside]"
foreach item [lrange $outside 0 9] {
  lassign $item - value label
  set group [dict get $group_of $label]
  puts [format "CLOCK outside_pin %+.1f %+.1f %+.1f %s %s" $value [dict get $group low] [dict get $group high] \
    $label [dict get $group name]]
}

set port_low 1e9
set port_high -1e9
set port_ranked {}
dict for {label kind} $port_sink {
  set off [expr {[dict get $arrival $label] - $register_mean}]
  set port_low [expr {min($port_low, $off)}]
  set port_high [expr {max($port_high, $off)}]
  lappend port_ranked [list [expr {abs($off)}] $off $label]
}
set port_ranked [lsort -real -decreasing -index 0 $port_ranked]
set port_outside 0
foreach item $port_ranked { if {[lindex $item 0] > $::env(OWN_PORT_LIMIT)} { incr port_outside } }
puts [format "CLOCK ports registers %d inputs %d register_mean %.1f from %+.1f to %+.1f outside %d worst %s" \
  [dict size $port_sink] $inputs_found $register_mean $port_low $port_high $port_outside [lindex $port_ranked 0 2]]
foreach item [lrange $port_ranked 0 9] {
  lassign $item - off label
  puts [format "CLOCK port_worst %.1f %+.1f %s %s" [dict get $arrival $label] $off $label [dict get $net_of $label]]
}
puts "CLOCK DONE $corner"
