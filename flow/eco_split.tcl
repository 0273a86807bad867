# SPLIT ECO: HIGH-FANOUT AND LONG NETS ON THE PATHS THAT STILL MISS SETUP
# Runs after the third ECO round, in a folder of its own (build/iba/eco4)
# whose 5_2_route.odb is that round's result and whose 5_2_route.spef is its
# extraction (eco_extract.tcl). The rounds repair on placement estimates of
# every net they change, and on this block those are optimistic for a
# buffered net with many loads: in W3 the third round's repair read port 5's
# scheduler deficit at +20 ps, and the extraction of its route read -9.8 ps,
# where a BUFx5 drove 38 loads (44.4 fF, 95 ps of slew) and the wire to its
# farthest load on the path took about 130 ps (W2 and W3's second round: lane
# 1's select, 50 loads, about 100 ps). Resizing leaves such a wire as it is.
#
# So this stage changes the wires' shape rather than the cells. For every
# endpoint that misses setup on the extraction, at the slow corner, the
# worst path's data nets are taken in turn:
# - a net with more than 16 loads is split by halving its loads along the
#   longer side of their box until each group holds at most 12, and each
#   group gets a BUFx4f at its centre;
# - a net with one load more than 40 um (x plus y) from its driver gets a
#   BUFx4f halfway.
# The nets whose loads break the slew limit on the extraction are taken the
# same way.
# No other repair runs: its estimates are what missed. Legalization, the
# wires to route again and the hand-over to eco_route.tcl and eco_join.tcl
# are those of eco.tcl, in eco_handover.tcl. If no endpoint misses, no cell
# changes and the database is carried over.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/names.tcl
set input_db $::env(IBA_BUILD)/5_2_route.odb
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set reports $::env(IBA_BUILD)/reports
set dbu [$block getDbUnitsPerMicron]

rename_clashing_nets $block
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $::env(IBA_BUILD)/5_2_route.spef
}
read_sdc_strict $::env(IBA_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_3_eco_before.rpt

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

set split_cell BUFx4f_ASAP7_75t_L
set group_max 12
set fanout_max 16
set long_um 40.0

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Loads as {sta_pin x y}, halved along the longer side of their box until each
# group holds at most group_max.
proc split_groups {loads group_max} {
  if {[llength $loads] <= $group_max} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -dictionary -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $group_max] \
    [split_groups [lrange $sorted $half end] $group_max]]
}

# The nets to look at: the data nets of each missing endpoint's worst path at
# SS, then the nets whose loads break the slew limit. In W3's third round a
# BUFx10 drove 61 loads of lane 1's select, and the routed net gave 347 ps of
# slew at its far loads against the limit of 320 ps.
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
puts "eco split: [llength $ends] endpoints miss setup at SS on the extraction"
set candidates {}
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
  }
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} { error "eco split: no net at slew pin $name" }
  lappend candidates [sta::sta_to_db_net $net]
  incr slew_pins
}
puts "eco split: $slew_pins pins over the slew limit on the extraction"

set done_nets {}
set splits 0
set repeaters 0
foreach net $candidates {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $done_nets [$net getName]] >= 0} continue
  lappend done_nets [$net getName]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    lassign [pin_xy $iterm] x y
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
  if {$driver eq ""} continue
  lassign [pin_xy $driver] dx dy
  if {[llength $loads] > $fanout_max} {
    set index 0
    foreach group [split_groups $loads $group_max] {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]) / $dbu}]
      set name [format "split_%d_%d" $splits $index]
      insert_buffer -buffer_cell $split_cell -load_pins [get_pins [lmap load $group { lindex $load 0 }]] \
        -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
      incr index
    }
    puts [format "eco split: %s, %d loads, in %d groups" [$net getName] [llength $loads] $index]
    incr splits
  } elseif {[llength $loads] == 1} {
    lassign [lindex $loads 0] load x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance <= $long_um} continue
    set name [format "split_repeater_%d" $repeaters]
    insert_buffer -buffer_cell $split_cell -load_pins [get_pins $load] \
      -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco split: %s, one load %.1f um away, a repeater halfway" [$net getName] $distance]
    incr repeaters
  }
}
puts "eco split: $splits nets split, $repeaters repeaters"
puts "eco split: the changed nets on placement estimates, the others on the extraction"
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/eco_handover.tcl
