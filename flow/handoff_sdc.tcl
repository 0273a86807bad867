source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set mode $::env(IBA_MODE)
set corner $::env(IBA_CORNER)
set source_sdc $::env(IBA_ROOT)/constraints/$mode.sdc
set odb $::env(IBA_BUILD)/6_final.odb
set spef $::env(IBA_HANDOFF)/iba_nominal.spef
set sdc $::env(IBA_HANDOFF)/iba_${mode}_$corner.sdc
if {[info exists ::env(IBA_SDC_OUT)]} { set sdc $::env(IBA_SDC_OUT) }

# A stand-alone SDC for one mode at one corner. The mode's SDC counts its port
# budgets from the clock's mean arrival at the registers through the sign-off
# tool's SDC procedures, outside the repository. This session reads it on the
# final database with the routed parasitics, takes the arrival that those
# procedures refer to, and writes the SDC again with the budgets as numbers. The
# arrival differs between corners, so each corner of the timing models gets its
# own file.

# LIBRARIES
switch $corner {
  slow { set libs $slow_libs; set kit_corner SS }
  fast { set libs $fast_libs; set kit_corner FF }
  default { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $odb

# PARASITICS
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
set misses [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
if {[llength $misses]} {
  error "the SPEF does not match the netlist in [llength $misses] places:\n[join [lrange $misses 0 9] \n]"
}

# SOURCE SDC
# Its budget lines must all take the form
#   set_input_delay {*}$VAR -max|-min NUMBER OBJECTS
# with VAR set once by 'set VAR [at_mean_arrival CLOCK]'. Anything else that
# refers to those procedures stops the session rather than being copied.
# Returns {lines sourced_line_indices VAR CLOCK}.
proc read_budget_sdc {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set sourced_lines {}
  set var ""
  set clock ""
  set index 0
  foreach line $lines {
    if {[string match {*\\} $line]} { error "$path:[expr {$index + 1}]: continued lines are not read" }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {$sourced ne "/opt/signoff/sdc.tcl"} { error "$path:[expr {$index + 1}]: sources $sourced, which this script does not know" }
      lappend sourced_lines $index
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock_name]} {
      if {$var ne ""} { error "$path:[expr {$index + 1}]: a second at_mean_arrival" }
      set var $name
      set clock $clock_name
      lappend sourced_lines $index
    }
    incr index
  }
  if {[llength $sourced_lines] != 2 || $var eq ""} {
    error "$path: expected one 'source /opt/signoff/sdc.tcl' and one 'set VAR \[at_mean_arrival CLOCK\]'"
  }
  return [list $lines $sourced_lines $var $clock]
}
lassign [read_budget_sdc $source_sdc] lines sourced_lines reference_var reference_clock

# The arrival is measured with the SDC of IBA_REFERENCE_MODE, by default this mode.
# The tree and its arrivals are the same in every mode, but with the kit's clock
# gate views OpenSTA passes no rising edge through a gate that scan_en holds open,
# so in shift the registers behind the gates lose their clock and would drop out
# of the mean; shift takes its reference from func.
set reference_mode [expr {[info exists ::env(IBA_REFERENCE_MODE)] && $::env(IBA_REFERENCE_MODE) ne "" ? $::env(IBA_REFERENCE_MODE) : $mode}]
set reference_sdc $::env(IBA_ROOT)/constraints/$reference_mode.sdc
lassign [read_budget_sdc $reference_sdc] - - measured_var measured_clock
if {$measured_clock ne $reference_clock} {
  error "$reference_sdc measures clock $measured_clock, $source_sdc budgets against $reference_clock"
}

set ::clock_tree_built 1
read_sdc_strict $reference_sdc
set_propagated_clock [all_clocks]

# Every register must take part in the mean: one whose active edge the clock does
# not reach (as behind a clock gate in shift) would be left out of it. The spare
# flip-flops have their clock pin tied low and take no part; the hand-off SDC
# check leaves them out by the same rule.
lassign [::clock_arrival::measure $reference_clock] - measured_pins -
set macros [::clock_arrival::macros]
set registers 0
set spares 0
set missing {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  if {[string match spare_* [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] eq "0"} {
    incr spares
    continue
  }
  incr registers
  if {![dict exists $measured_pins $pin]} { lappend missing [get_full_name $pin] }
}
if {!$registers} { error "no register clock pin found" }
if {[llength $missing]} {
  error "$reference_sdc leaves registers without a clock at their active edge, so the mean would leave out\
    [llength $missing] of $registers, e.g. [lrange $missing 0 4]"
}
puts "$reference_mode: all $registers register clock pins in the mean, $spares spare flip-flops with the clock tied low left out"

# REFERENCE
# at_mean_arrival returns '-clock CLOCK -reference_pin PIN': PIN is the clock pin
# of the register nearest the mean arrival. With a reference pin, the timer counts
# a -max delay, input or output, from the late arrival there and a -min delay from
# the early arrival. The numbers below do the same from the clock's edge at its
# port: the arrival is added to an input delay and taken from an output delay.
if {![info exists ::$measured_var]} { error "$reference_sdc did not set $measured_var" }
set words [set ::$measured_var]
if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
  error "at_mean_arrival gave '$words', not a clock and a reference pin: is the clock tree there?"
}
set clock_name [lindex $words 1]
if {$clock_name ne $reference_clock} { error "at_mean_arrival named clock $clock_name for $reference_clock" }
set reference_pin [lindex $words 3]
set reference_name [get_full_name $reference_pin]
set late [get_property $reference_pin arrival_max_rise]
set early [get_property $reference_pin arrival_min_rise]
if {![string is double -strict $late] || ![string is double -strict $early] || $late < $early || $early <= 0} {
  error "$reference_name: no usable clock arrival (early '$early', late '$late')"
}
set mean [mean_clock_arrival $clock_name]
puts [format "%s: reference %s, early %.2f ps, late %.2f ps, mean over the registers %.2f ps" \
  $clock_name $reference_name $early $late $mean]

# CASE ANALYSIS
# A port held by case analysis that sets the SE pin of a clock gate to 1 (shift
# holds scan_en) is written as a hold on the pins it reaches instead. With SE
# constant at 1, OpenSTA takes the gate's conditional CLK to GCLK fall arc in
# place of its unconditional one, which is the only arc with a rising edge, and
# the registers behind the gate lose their clock. The gates' SE pins are left
# free, and scan_en has no input delay in that mode, so they are not timed.
# Returns {pin value} pairs for the loads of net, and how many gate SE pins it
# would set to 1. A branch through buffers and inverters that sets none is held
# at its first pin.
proc held_pins {net value} {
  set held {}
  set gates 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$value && [string match ICG* [get_property $cell ref_name]] && [get_property $load lib_pin_name] eq "SE"} {
      incr gates
      continue
    }
    set inverter [get_property $lib_cell is_inverter]
    if {[get_property $lib_cell is_buffer] || $inverter} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        if {[llength [get_ports -quiet -of_objects $output_net]]} {
          error "[get_full_name $output_net] reaches a port of the block"
        }
        lassign [held_pins $output_net [expr {$inverter ? !$value : $value}]] branch branch_gates
        if {$branch_gates} {
          set held [concat $held $branch]
          incr gates $branch_gates
          continue
        }
      }
    }
    lappend held [list [get_full_name $load] $value]
  }
  return [list $held $gates]
}

set case_lines {}
foreach line $lines {
  if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$} $line -> value port]} continue
  set net [get_nets -quiet $port]
  if {$net eq "" || [get_full_name [get_ports -quiet -of_objects $net]] ne $port} {
    error "no net of port $port"
  }
  lassign [held_pins $net $value] held gates
  if {!$gates} continue
  set text {}
  foreach pair $held {
    lassign $pair name pin_value
    if {[string match {*[\{\}\\ ]*} $name]} { error "$name cannot be written between braces" }
    lappend text "set_case_analysis $pin_value \[get_pins {$name}\]"
  }
  dict set case_lines $line $text
  puts "$port: held on [llength $held] pins instead of the port, $gates clock gate SE pins left free"
}

# OUTPUT
set odb_sum [lindex [exec sha256sum $odb] 0]
# Paths as the project names them (not through the build folder's link)
set root [file join [pwd] $::env(IBA_ROOT)]
proc project_path {path} {
  set path [file join [pwd] $path]
  if {[string first "$::root/" $path] == 0} { return [string range $path [string length "$::root/"] end] }
  return $path
}
set header [list \
  "# GENERATED by flow/handoff_sdc.tcl from [project_path $source_sdc]; do not edit." \
  "# Mode $mode at the $corner corner ($kit_corner libraries), for the timing model iba_$corner.lib." \
  "# Clock arrival measured in mode $reference_mode ([project_path $reference_sdc])." \
  "# Measured on [project_path $odb] (sha256 $odb_sum)" \
  "# with the parasitics extracted from it (iba_nominal.spef), [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC." \
  "# Nothing is sourced: the port budgets are numbers, valid for this database and corner only." \
  ""]

set out {}
set converted 0
set index 0
foreach line $lines {
  if {$index == [lindex $sourced_lines 0]} {
    lappend out \
      "# The clock tree is built: the clock is propagated, as the budgets below assume." \
      "set_propagated_clock \[get_clocks $clock_name\]" \
      "" \
      "# The budgets count from the clock's arrival at the register nearest its mean" \
      "# arrival, $reference_name." \
      [format "# At this corner the mean over the registers is %.2f ps; the arrival at that" $mean] \
      [format "# register is %.2f ps early and %.2f ps late, from the clock's edge at its port." $early $late] \
      "# Each delay below is the mode's budget plus that arrival for an input and minus" \
      "# it for an output, the late arrival for -max and the early one for -min."
  } elseif {$index == [lindex $sourced_lines 1]} {
    # replaced by the comment above
  } elseif {[dict exists $case_lines $line]} {
    regexp {get_ports\s+\{?(\w+)} $line -> port
    lappend out \
      "# $port is held at the [llength [dict get $case_lines $line]] pins that it reaches rather than at its port," \
      "# and the clock gates' SE pins are left free: with SE held at 1, OpenSTA passes" \
      "# no rising edge through a gate and the registers behind it lose their clock." \
      {*}[dict get $case_lines $line]
  } elseif {[regexp "^(\\s*)(set_input_delay|set_output_delay)\\s+\\{\\*\\}\\\$${reference_var}\\s+(-max|-min)\\s+(-?\[0-9.\]+)\\s+(.+)\$" \
               $line -> indent command side budget objects]} {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend out [format "%s%s -clock %s %s %.2f %s" $indent $command $clock_name $side $delay $objects]
    incr converted
  } elseif {[regexp "\\\$${reference_var}\\M|at_mean_arrival|mean_clock_arrival|\\{\\*\\}|/opt/" $line]} {
    error "$source_sdc:[expr {$index + 1}]: cannot write this line with numbers: $line"
  } else {
    lappend out $line
  }
  incr index
}
if {!$converted} { error "$source_sdc has no port budget against $reference_var" }
while {[llength $out] && [string trim [lindex $out end]] eq ""} { set out [lrange $out 0 end-1] }

set file [open $sdc w]
puts $file [join [concat $header $out] \n]
close $file

# CHECK
# The file must stand alone: no source, no sign-off procedure, no expansion syntax.
set file [open $sdc]
set text [read $file]
close $file
foreach pattern {{(^|\n)\s*source\s} {at_mean_arrival\s*\w} {mean_clock_arrival\s*\w} {\{\*\}} {-reference_pin}} {
  if {[regexp $pattern $text]} { error "$sdc still matches '$pattern'" }
}
puts "$sdc: $converted port budgets as numbers"
