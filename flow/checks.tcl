# Reads an SDC and stops on any name that matches nothing.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $misses]} {
    error "$file names objects that do not exist:\n[join $misses \n]"
  }
}

# Stops on unconstrained endpoints, unclocked registers, missing port delays and loops.
# check_setup counts a register whose clock is tied to a constant as unclocked,
# and no constraint changes that, so register clocks are checked here: a spare
# flip-flop (flow/spares.tcl) has its clock held at 0 by its tie cell.
proc check_constraints {label} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -unconstrained_endpoints -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    if {[string match spare_* $name] && [sta::pin_sim_logic_value $pin] eq "0"} continue
    lappend unclocked $name
  }
  if {[llength $unclocked]} {
    append log "\nThere are [llength $unclocked] unclocked register pins:\n  [join [lrange $unclocked 0 19] "\n  "]"
  }
  set log [string trim $log]
  if {$log ne ""} {
    error "$label: constraints are incomplete\n$log"
  }
  puts "$label: check_setup clean"
}

# Stops on a supply pin off its net and on a piece of either grid that is cut off.
proc check_supply {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their net: [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
      error "$net is not connected everywhere: $message"
    }
  }
}
