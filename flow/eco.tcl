# REPAIR SESSIONS
# The repair runs in a session of its own, started from this one, which holds no
# design. On S9's first-round result the repair stopped in its first setup move
# with RSZ-0074 ("Failed to build tree from global routes", net _006383_: route
# found to 1 pin of 2): the buffer removal and rebuffering moves build the
# driver's net as a buffered tree from the global routes, and for that net
# (the driver, the first round's hold buffer in the driver's routing cell, and
# a buffer 8 um away) the tree reached one of its two loads, although the
# net's guides cover both loads' cells. A full global route ahead of the
# repair stopped the same way; without any routes in the session, the buffer
# removal move crashed in the global router. When a session
# stops on RSZ-0074, the repair runs again in a new session without those two
# kinds of move (sizing, threshold voltage swap, pin swap and cloning remain).
# On S9's files that repair met setup with +21.1 ps on placement estimates and
# extraction (margin 20 ps), and hold with +5.0 ps (run E12).
if {![info exists ::env(IBA_ECO_MOVES)]} {
  foreach moves {all sizing} {
    set ::env(IBA_ECO_MOVES) $moves
    set command [list openroad -exit -no_init -threads [ord::thread_count] $::env(FLOW_DIR)/eco.tcl]
    if {![catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
      exit
    }
    set errorcode [dict get $options -errorcode]
    if {[lindex $errorcode 0] ne "CHILDSTATUS" || [lindex $errorcode end] != 3 || $moves ne "all"} {
      error "eco repair with $moves moves failed: $message"
    }
    puts "eco: the repair stopped on RSZ-0074; again without buffer removal and rebuffering"
  }
}
switch $::env(IBA_ECO_MOVES) {
  all { set setup_moves {} }
  sizing { set setup_moves {-skip_buffering -skip_buffer_removal} }
  default { error "unknown IBA_ECO_MOVES '$::env(IBA_ECO_MOVES)'" }
}
puts "eco: setup repair with $::env(IBA_ECO_MOVES) moves"

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/names.tcl
set input_db $::env(IBA_BUILD)/5_2_route.odb
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set reports $::env(IBA_BUILD)/reports
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# EXTRACTED PARASITICS
# Placement estimates are made first and the extraction is then read over
# them, so that the repair estimates again every net that it changes and keeps
# the extraction on the others. Read alone, the extraction stays on a net after
# the repair has moved loads off it: in S6, slew repair put a buffer behind
# u_port[4].u_ingress.wr_data[190], whose output net kept its 21.8 fF of
# extracted load in this session (3.8 fF once routed), so hold repair read
# +5.8 ps at its SRAM write data input and sign-off -27.5 ps at FF. With the
# estimates underneath, the same session reads -25.7 ps after slew repair.
rename_clashing_nets $block
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $::env(IBA_BUILD)/5_2_route.spef
}
# The constraints are read again on the extraction. The port budgets count from
# the register nearest the mean clock arrival, which the constraints pick when
# they are read; read before the extraction, they picked one whose arrival at
# FF on the extraction is 6.4 ps after that of the register nearest the mean,
# and every port path moved by that much. On E8's repaired database the path
# from scan_in[7] then read +5.3 ps, and -1.0 ps with the constraints read
# again here (sign-off: -1.4 ps). A second reading replaces the first one's
# port delays.
read_sdc_strict $::env(IBA_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_3_eco_before.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $reports/5_3_eco_before.rpt
}

# STATE BEFORE
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# REPAIR
# Slew and capacitance, then setup, then hold at both corners. New and changed
# nets are timed on placement estimates until they are routed: with 5 ps of
# margin, the repair of E4 and E5 met both on the old reading (extraction
# alone, changed nets keeping their old loads), and sign-off then found setup
# 22 ps short on 7 SRAM address inputs and hold 21 ps short on 5 SRAM write
# data inputs once the new nets were routed (run S4); S6 found hold 27.5 ps
# short on 8 (see EXTRACTED PARASITICS). Setup takes 20 ps of margin.
# Hold keeps 5 ps: with 20 ps on R14's route, 13,581 endpoints fell within the
# margin, and the repair stopped at its buffer limit (RSZ-0060) after 6,114.
global_route -start_incremental
source $::env(FLOW_DIR)/clock_common.tcl
source $::env(FLOW_DIR)/eco_clock_slew.tcl

# DATA SRAM CLOCKS
# The tree balances the SRAMs' clocks to the registers' mean on placement
# estimates. On S10's first-round extraction the registers' mean at SS was
# 393.6 ps and the six data SRAMs were clocked 17 to 36 ps before it; their
# inputs had the least setup slack of the design (11.8 to 22.0 ps, -6.9 ps at
# port 5's address) and their outputs at least 220 ps. A data SRAM whose
# inputs are under the setup margin while its outputs have more than 150 ps
# gets one BUFx2 ahead of its clock buffer, about 15 ps later. On S10's detailed
# route (run E15) the first round's repair then ended at +19.98 ps instead of
# +9.42 ps, for 136 hold buffers instead of 31; a BUFx2 at the SRAM's clock
# pin itself added 40 to 55 ps and 162 hold buffers (run E14).
#
# Only the first round moves a clock. In run E16 the second round delayed
# three more data SRAMs and repaired their hold on placement estimates; on
# the routed wires one write data input of port 1 then missed hold at FF by
# 0.2 ps (setup +15.8 ps at SS). A clock moved in the first round is read on
# the extraction by the second.
#
# The delay must leave the SRAM's clock within its group's range in the
# clock targets (constraints/clock_targets.csv): its deviation at SS, the
# arrival less the registers' mean and the group's target, is read again
# after the delay goes in, and a delay that takes it past the range is
# removed.
set clock_targets [read_clock_targets $::env(IBA_ROOT)/constraints/clock_targets.csv]
set clock_sinks [clock_sink_groups $clock_targets]
proc slow_clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "eco: no clock arrives at [get_full_name $pin]" }
  return [expr {[dict get $times clk slow] * 1e12}]
}
proc clock_deviation {iterm} {
  global clock_sinks
  set total 0.0
  set count 0
  dict for {sink group} $clock_sinks {
    if {[dict get $group kind] ne "default"} continue
    set total [expr {$total + [slow_clock_arrival $sink]}]
    incr count
  }
  set group [dict get $clock_sinks $iterm]
  return [list [expr {[slow_clock_arrival $iterm] - $total / $count - [dict get $group target]}] \
    [dict get $group low] [dict get $group high]]
}

set sram_delays 0
set sram_candidates {}
if {![regexp {^eco[0-9]+$} [file tail $::env(IBA_BUILD)]]} {
  set sram_candidates [get_cells -hierarchical *u_data.u_ram]
}
foreach sram $sram_candidates {
  set worst_in 1e9
  foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_in} { set worst_in $slack }
  }
  set worst_out 1e9
  foreach pin [get_pins -of_objects $sram -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_out} { set worst_out $slack }
  }
  if {$worst_in >= 1e9 || $worst_out >= 1e9} { error "eco: no setup slack at [get_full_name $sram]" }
  if {$worst_in >= 20.0 || $worst_out <= 150.0} continue
  set clock_pin [get_pins -of_objects $sram -filter "name==clk"]
  set clock_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
  if {![string match BUF* [get_property $clock_buffer ref_name]]} {
    error "eco: [get_full_name $sram] has no clock buffer of its own"
  }
  set clock_iterm [sta::sta_to_db_pin $clock_pin]
  lassign [clock_deviation $clock_iterm] before low high
  set name [format "clkbuf_sram_eco_%s_%d" [file tail $::env(IBA_BUILD)] $sram_delays]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins -of_objects $clock_buffer -filter "direction==input"] \
    -buffer_name $name -net_name ${name}_net
  set after [lindex [clock_deviation $clock_iterm] 0]
  if {$after > $high} {
    remove_buffers [list $name]
    puts [format "eco: %s inputs %.1f ps: a delay would take its clock from %+.1f to %+.1f ps, past %+.1f ps, so none" \
      [get_full_name $sram] $worst_in $before $after $high]
    continue
  }
  puts [format "eco: %s inputs %.1f ps, outputs %.1f ps: one delay ahead of %s, clock from %+.1f to %+.1f ps (range %+.1f to %+.1f ps)" \
    [get_full_name $sram] $worst_in $worst_out [get_full_name $clock_buffer] $before $after $low $high]

  # The port's write registers keep their designed offset over the SRAM
  regsub {u_data\.u_ram$} [get_full_name $sram] {u_ingress.u_write_gate.u_icg} gate
  set gate_clock [get_pins -quiet $gate/CLK]
  if {$gate_clock eq ""} { error "eco: no write gate $gate beside [get_full_name $sram]" }
  # A twin from the clock-path slew repair (eco_clock_slew.tcl) takes the
  # same delay, ahead of its own clock pin.
  set twin_index 0
  foreach pin [concat $gate_clock [get_pins -quiet ${gate}_slew*/CLK]] {
    set name [format "clkbuf_write_eco_%s_%d" [file tail $::env(IBA_BUILD)] $sram_delays]
    if {$twin_index} { append name _$twin_index }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name $name -net_name ${name}_net
    puts "eco: one delay ahead of [get_full_name $pin]"
    incr twin_index
  }
  incr sram_delays
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_eco_* [$inst getName]] || [string match clkbuf_write_eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
  }
}
puts "eco: $sram_delays data SRAM clocks delayed"

# ROUNDS THAT REPAIR ONLY A MISS
# A round run with IBA_ECO_IF_MISSED=1 (the third) repairs only if the
# extraction that it has read misses setup or hold at either corner. It exists
# for the nets that the round before it changed and read on placement
# estimates: in W2 the second round read lane 1's data at +20.0 ps on them, and
# sign-off read -4.9 ps once they were routed. With no miss it changes no cell,
# and its route and join then carry the database over unchanged.
set repair 1
if {[info exists ::env(IBA_ECO_IF_MISSED)] && $::env(IBA_ECO_IF_MISSED)} {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$worst_setup >= 0.0 && $worst_hold >= 0.0} {
    set repair 0
    puts [format "eco: the extraction meets setup (%+.2f ps) and hold (%+.2f ps), so no repair" $worst_setup $worst_hold]
  } else {
    puts [format "eco: the extraction reads setup %+.2f ps and hold %+.2f ps, so the round repairs" $worst_setup $worst_hold]
  }
}

# Slew and capacitance first: the extracted scan-enable tree breaks the slow
# corner's transition limit, and a repaired net changes the paths behind it.
# With a 5% margin one scan input stayed 3.9 ps over the 320 ps limit once the
# new nets were routed (run S4); the margin is 10%.
if {$repair} {
  repair_design -slew_margin 10 -cap_margin 10
  if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100 {*}$setup_moves} message]} {
    if {$::env(IBA_ECO_MOVES) eq "all" && [string match *RSZ-0074* $message]} {
      puts "eco: setup repair stopped: $message"
      exit 3
    }
    error $message
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}

source $::env(FLOW_DIR)/eco_handover.tcl
