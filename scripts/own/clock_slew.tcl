# Slew at every pin of the clock tree, at one corner and in one mode.
# Environment: OWN_ODB, OWN_SPEF, OWN_SDC, OWN_MODE, OWN_SLEW_LIMIT (ps),
# OWN_CORNER (SS, TT or FF) and OWN_TABLE, the file that gets one line a pin.
# With OWN_FAULT_ODB set, the script writes the broken database of own-faults
# instead. The summary lines start with "SLEW"; scripts/own/clock_slew.sh reads
# them and gives the verdict.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set corner $::env(OWN_CORNER)

proc stop {reason} {
  puts "SLEW FAIL $reason"
  exit 1
}

# LIBERTY
# As in the clock budget check: the TT cell libraries carry the SS names with
# _TT_, and the SRAMs have one view, which every corner reads.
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
read_db $::env(OWN_ODB)
set block [ord::get_db_block]

# CLOCK NETWORK IN THE NETLIST
# The walk goes from the clk port through buffers, inverters, any other
# combinational cell and the clock gates (CLK to GCLK) down to the flip-flops
# and SRAMs. It follows the netlist rather than the timer's clock network, so a
# pin that the clock does not reach in some mode is still measured.
set port_pin [sta::get_port_pin [get_ports clk]]
set root [get_nets -quiet clk]
if {$root eq ""} { stop "no net on port clk" }
set kind_of [dict create $port_pin port]
set net_of [dict create $port_pin $root]
set nets {}
set queue [list $root]
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  lappend nets $net
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} { lappend loads $pin }
  }
  $pins finish
  foreach pin $loads {
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set follow 0
    if {[string match ICG* [$master getName]]} {
      set kind [expr {[$pin port_name] eq "CLK" ? "gate_in" : "gate_other"}]
      set follow [expr {$kind eq "gate_in"}]
      set out_kind gate_out
    } elseif {[$master isBlock]} {
      set kind sram
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set liberty [$inst liberty_cell]
      if {$liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter])} {
        set kind buffer_in
        set out_kind buffer_out
      } else {
        set kind logic_in
        set out_kind logic_out
      }
      set follow 1
    }
    dict set kind_of $pin $kind
    dict set net_of $pin $net
    if {!$follow} continue
    set outs [$inst pin_iterator]
    while {[$outs has_next]} {
      set out [$outs next]
      if {[get_property $out direction] ne "output"} continue
      # The dummy loads of the tree drive no net.
      set next [$out net]
      if {$next eq "NULL"} continue
      dict set kind_of $out $out_kind
      dict set net_of $out $next
      lappend queue $next
    }
  }
}

set kinds {port buffer_in buffer_out logic_in logic_out gate_in gate_out gate_other register sram}
set counts [dict create]
foreach kind $kinds { dict set counts $kind 0 }
dict for {pin kind} $kind_of { dict incr counts $kind }
set layout_srams 0
foreach inst [$block getInsts] { incr layout_srams [[$inst getMaster] isBlock] }
if {[dict get $counts sram] != $layout_srams} { stop "[dict get $counts sram] of $layout_srams SRAMs clocked from clk" }
if {![dict get $counts register]} { stop "clk reaches no register in the netlist" }
puts "SLEW pins [dict size $kind_of] nets [llength $nets] $counts"

# BROKEN DATABASE
# The leaf buffer with the most registers is swapped to the weakest buffer of
# the kit, and the name of the net it drives is printed.
if {[info exists ::env(OWN_FAULT_ODB)]} {
  set best ""
  set best_fanout 0
  dict for {pin kind} $kind_of {
    if {$kind ne "buffer_out"} continue
    set net [dict get $net_of $pin]
    set fanout 0
    set leaf 1
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {![$load is_load]} continue
      incr fanout
      if {[dict get $kind_of $load] ne "register"} { set leaf 0 }
    }
    $pins finish
    if {$leaf && $fanout > $best_fanout} {
      set best $pin
      set best_fanout $fanout
    }
  }
  if {$best eq ""} { stop "no leaf buffer in the clock tree" }
  set inst [sta::sta_to_db_inst [$best instance]]
  set old [[$inst getMaster] getName]
  set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  if {$weak eq "NULL" || ![$inst swapMaster $weak]} { stop "[$inst getName] not swapped from $old" }
  write_db $::env(OWN_FAULT_ODB)
  puts "SLEW WEAKENED [$inst getName] $old HB1xp67_ASAP7_75t_L fanout $best_fanout net [get_full_name [dict get $net_of $best]]"
  exit 0
}

# ROUTING AND PARASITICS
set unrouted {}
foreach net $nets {
  if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} { lappend unrouted [get_full_name $net] }
}
if {[llength $unrouted]} {
  stop "[llength $unrouted] of [llength $nets] clock nets not routed, first [lindex $unrouted 0]"
}
read_spef $::env(OWN_SPEF)
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set clock_names [dict create]
foreach net $nets { dict set clock_names [get_full_name $net] 1 }
set bare {}
foreach line [split $annotation \n] {
  # Driver lines name a pin or a port; the dummy loads of the tree drive no net.
  set name [lindex [string trim $line] 0]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {$name eq "clk"} { lappend bare clk }
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [dict exists $clock_names [get_full_name $net]]} { lappend bare [get_full_name $net] }
}
if {[llength $bare]} {
  stop "[llength $bare] clock nets without parasitics in $::env(OWN_SPEF), first [lindex $bare 0]"
}

# CONSTRAINTS
# With ::clock_tree_built set, the constraints propagate the clock, as in the
# flow after the tree. An ideal clock would carry the clock transition of the
# SDC instead of the slews of the tree.
set ::clock_tree_built 1
read_sdc_strict $::env(OWN_SDC)
set clock [sta::find_clock clk]
if {$clock eq "NULL"} { stop "$::env(OWN_SDC) defines no clock clk" }
if {![$clock is_propagated]} { stop "clock clk is ideal in $::env(OWN_SDC)" }
sta::find_delays

# DRIVERS AND LOADS
set scene [sta::cmd_scene]
set load_of [dict create]
foreach net $nets {
  set driver [expr {$net eq $root ? "port" : ""}]
  set fanout 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { set driver [get_name [[$pin instance] cell]] }
    incr fanout [$pin is_load]
  }
  $pins finish
  dict set load_of $net [list $driver $fanout [expr {1e15 * [$net capacitance $scene max]}]]
}

# SLEWS
# The larger of rise and fall on late paths. A pin without a slew, or outside
# the clock network of the timer, fails.
set limit $::env(OWN_SLEW_LIMIT)
set mode $::env(OWN_MODE)
set table [open $::env(OWN_TABLE) w]
puts $table "# Generated by scripts/own/clock_slew.tcl at $corner in $mode from $::env(OWN_ODB), $::env(OWN_SPEF) and $::env(OWN_SDC)"
puts $table "# slew_ps kind pin net driver fanout load_fF"
set missing {}
set ranked {}
foreach kind $kinds {
  dict set kind_max $kind 0.0
  dict set kind_over $kind 0
}
dict for {pin kind} $kind_of {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    lappend missing "$name no_slew"
    continue
  }
  if {![sta::is_clock $pin]} { lappend missing "$name no_clock" }
  set net [dict get $net_of $pin]
  lassign [dict get $load_of $net] driver fanout load
  puts $table [format "%.2f %s %s %s %s %d %.2f" $slew $kind $name [get_full_name $net] $driver $fanout $load]
  lappend ranked [list $slew $kind $name [get_full_name $net] $driver $fanout $load]
  if {$slew > [dict get $kind_max $kind]} { dict set kind_max $kind $slew }
  if {$slew > $limit} { dict incr kind_over $kind }
}
close $table

set ranked [lsort -real -decreasing -index 0 $ranked]
set over 0
foreach kind $kinds { incr over [dict get $kind_over $kind] }
lassign [lindex $ranked 0] worst - worst_pin worst_net
puts [format "SLEW result %s %s limit %s pins %d worst %.2f pin %s net %s over %d missing %d first_missing %s" \
  $corner $mode $limit [llength $ranked] $worst $worst_pin $worst_net $over [llength $missing] \
  [expr {[llength $missing] ? [string map {" " :} [lindex $missing 0]] : "-"}]]
foreach kind $kinds {
  if {![dict get $counts $kind]} continue
  puts [format "SLEW kind %s %d max %.2f over %d" $kind [dict get $counts $kind] [dict get $kind_max $kind] [dict get $kind_over $kind]]
}
foreach item [lrange $ranked 0 19] {
  lassign $item slew kind name net driver fanout load
  puts [format "SLEW worst %.2f %s %s %s %s %d %.2f" $slew $kind $name $net $driver $fanout $load]
}
puts "SLEW DONE $corner $mode"
