source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set input_db $::env(IBA_BUILD)/3_4_spares.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(IBA_BUILD)/reports
set clock_targets [read_clock_targets $::env(IBA_ROOT)/constraints/clock_targets.csv]
set slew_limit [clock_path_slew_limit $::env(IBA_SDC)]

# SRAM CLOCK PINS
# The SRAMs' clock pins leave the net while the register tree is built and are
# hung on the hook tree afterwards, each behind a buffer of its own.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set root_net [[$block findBTerm clk] getNet]

# CELLS
# SLVT buffers throughout the tree (runs C8 to C11), and the clock tree adds
# about 2% of the instances to the SLVT share. The sizes are chosen for power
# at the loads they see (run C25): BUFx12f leaves, which at 8 to 40 fF are
# faster than BUFx16f and draw 30% less internal power, BUFx16f for the upper
# levels of the register and gate trees, where BUFx24 was slower up to 40 fF
# for twice the internal power, and BUFx24 only at the pin, the roots, the
# hook tree, the trunk and the repeaters of long wires. Delays are BUFx2: into
# one pin it takes the same 20 ps at SS as BUFx12 for a sixth of its internal
# power. BUFx12 stays beside the SRAMs' clock pins.
set leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tree_buffer BUFx12_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
proc row_y {y} {
  upvar core core row_height row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}
# A tree cell whose spot falls on an SRAM or its halo moves to the nearest
# edge of that box: in the first run of C25's tree on its own placement, a
# repeater halfway along a long wire landed inside a macro, further from any
# row than detailed placement searches, and the stage stopped.
proc place_at {inst x y status} {
  upvar core core row_height row_height
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo_x [expr {round($::macro_halo_x * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($::macro_halo_y * [$block getDbUnitsPerMicron])}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x - $width}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y - $height}]
    set top [expr {[$box yMax] + $halo_y + $row_height}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x [row_y $y]
  $inst setPlacementStatus $status
}

# PIN BUFFER
# The port drives one BUFx24 beside its pin, which drives the trunk (TRUNK
# below). Left to drive the tree itself from the BUFx4 of the SDC, the port
# took 86 ps.
set port_net $root_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_buffer [odb::dbInst_create $block $pin_master clkbuf_pin]
set pin_net [odb::dbNet_create $block clk_pin]
$pin_net setSigType CLOCK
set clock_net [odb::dbNet_create $block clk_root]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_net
place_at $pin_buffer [$core xMin] [$pin_box yMin] PLACED
set clock_pin_x [$core xMin]
set clock_pin_y [row_y [$pin_box yMin]]
set root_net $clock_net

foreach sram $srams {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $root_net} { error "[$sram getName]/clk is not on [$root_net getName]" }
  $pin disconnect
}

# GATED BRANCHES
# Each clock gate gets a tree of its own below its output, and leaves the root
# net with the SRAM clock pins. The free registers then get one tree below the
# root, and the gates and SRAMs are hung on a small tree of their own (HOOK
# TREE below), balanced against the free registers.
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  }
}
if {![llength $gates]} { error "no clock gate on [$root_net getName]" }

# Each gate stands at the centre of its registers, so that its tree starts there.
# Synthesis maps every gate to ICGx1, whose output reached 109 ps of slew at SS
# into its tree's first buffer (run C7); ICGx4 has the same pins and function.
# The SLVT one, as for the buffers: the gate is a stage of the clock path that
# the free registers do not have (run C15).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gated_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "[$gate getName] clocks nothing" }
  $gate swapMaster $gate_master
  place_at $gate [expr {$sum_x / $count - [$gate_master getWidth] / 2}] [expr {$sum_y / $count}] PLACED
  lappend gated_nets $net
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}

# TREES
# The tree builder's binary H-tree put a buffer at every branching level: seven
# levels below the root for the free registers and three below each gate, 225 ps
# at SS in SLVT (run C8). Here the sinks are split at the median along the
# longer side of their box, as for scan enable (flow/scan_enable.tcl), into
# leaves of at most 24 pins within 30 um (half-perimeter), each with a BUFx16f at
# its centre; the leaves are grouped by eight under BUFx24s until a gate drives at
# most eight buffers or the root at most four. The free tree then has four
# levels, and a gate one or two (run C11).
source $::env(FLOW_DIR)/scan_enable.tcl
set leaf_count 24
set leaf_span 30.0
set tree_fanout 8

# Points in extra, keyed by level, join the tree as sinks of that level's
# buffers, or of the net itself where the tree ends below their level.
proc own_tree {block net prefix leaf_master trunk_master leaf_count leaf_span fanout top {upper_fanout 0} {extra {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {![llength $points]} { error "own_tree: [$net getName] has no sinks" }
  set points [build_level $block [split_groups $points $leaf_count $leaf_span] $leaf_master $prefix 0]
  set level 1
  while 1 {
    if {[dict exists $extra [expr {$level - 1}]]} {
      set points [concat $points [dict get $extra [expr {$level - 1}]]]
    }
    if {[llength $points] <= $top} break
    set groups_of [expr {$upper_fanout && $level >= 3 ? $upper_fanout : $fanout}]
    set points [build_level $block [split_groups $points $groups_of 1000.0] $trunk_master $prefix $level]
    incr level
  }
  dict for {depth more} $extra {
    if {$depth >= $level} { set points [concat $points $more] }
  }
  foreach point $points { [lindex $point 2] connect $net }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
    }
  }
  return $level
}

set index 0
set gate_levels [dict create]
foreach net $gated_nets gate $gates {
  dict set gate_levels $gate \
    [own_tree $block $net clkbuf_gate$index $leaf_buffer $trunk_buffer $leaf_count $leaf_span $tree_fanout 8]
  incr index
}

# SPLIT GATES
# A one-level gate with more than four leaves is split in two: a second gate
# on the same enable drives the half of the leaves on its side, and each
# stands at the centre of its own. In C29 the ingress entry gates, ICGx8DC
# with eight leaves over long wires, stayed at up to 66 ps of slew at SS on
# global routes.
set split_gates 0
set twin_of [dict create]
foreach gate $gates {
  if {[dict get $gate_levels $gate] != 1} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {[llength $points] <= 4} continue
  set halves [split_groups $points [expr {([llength $points] + 1) / 2}] 1000.0]
  if {[llength $halves] != 2} { error "[$gate getName]: [llength $halves] groups from [llength $points] leaves" }
  set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split"]
  foreach pin {ENA SE} { [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set twin_net [odb::dbNet_create $block "[$gclk getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach half $halves owner [list $gate $twin] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $half {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      if {$owner eq $twin} {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $twin_net
      }
    }
    set x [expr {$sum_x / [llength $half] * $dbu - [[$owner getMaster] getWidth] / 2}]
    place_at $owner $x [expr {$sum_y / [llength $half] * $dbu}] PLACED
  }
  lappend gates $twin
  dict set gate_levels $twin 1
  dict set twin_of $twin $gate
  incr split_gates
}
puts "split gates: $split_gates"

# The free tree's root buffer stands at the centre of the free registers, fed
# by the trunk. In R12 the root drove two buffers, each of which drove eight
# third-level buffers up to 135 um away, and the subtrees at the far ends
# clocked their registers up to 46 ps after those near the root (run C15); the
# subtree balance below now evens them out.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
# Gates with one level of their own (the control registers' gates, which
# drive 16 to 160 registers) hang in the register tree one level above its
# leaves, where their gate and leaf take the place of two register tree
# levels. On the hook tree with the deeper gates, 181 hooks on its first level
# made the latest gates 95 ps late, and moving them up the hook tree overloaded
# its upper buffers until they were 148 ps late (run C20). The register tree
# groups by eight at every level, which keeps it at four levels with the gates
# (five and 391 ps with fours at the top, run C24).
# A one-level gate that drives more than three leaves is an ICGx8DC: as an
# ICGx4 with five leaves (41 fF) its output slew reached 119 ps at SS and
# port 5's queue heads were the latest registers of S9 to S11 (run C28).
set gate_points [dict create]
set free_gates {}
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set strong_gates 0
foreach gate $gates {
  if {[dict get $gate_levels $gate] != 1} continue
  lappend free_gates $gate
  set leaves 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] { incr leaves [$iterm isInputSignal] }
  if {$leaves > 3} {
    $gate swapMaster $strong_gate
    incr strong_gates
  }
  if {[dict exists $twin_of $gate]} continue
  set pin [$gate findITerm CLK]
  lassign [$pin getAvgXY] - x y
  dict lappend gate_points [dict get $gate_levels $gate] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
}
puts "one-level gates: [llength $free_gates], $strong_gates of them ICGx8DC"
set levels [own_tree $block $root_net clkbuf_free $leaf_buffer $trunk_buffer $leaf_count $leaf_span $tree_fanout 4 0 $gate_points]

# A split gate's twin takes its clock from the register tree buffer nearest
# to it at the level that feeds the gate it came from, so that the tree keeps
# its four levels (30 more points in C30 gave it a fifth, and a root that
# drove four buffers across the die). On the first gate's own net, port 5's
# queue head twins were 42 to 48 ps late (C31).
dict for {twin gate} $twin_of {
  set feed [[$gate findITerm CLK] getNet]
  set level ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} { regexp {^(clkbuf_free_\d+)_} [[$iterm getInst] getName] -> level }
  }
  if {$level ne ""} {
    lassign [[$twin findITerm CLK] getAvgXY] - x y
    set nearest ""
    foreach inst [$block getInsts] {
      if {![string match ${level}_* [$inst getName]]} continue
      lassign [[$inst findITerm Y] getAvgXY] - bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set feed [[$inst findITerm Y] getNet]
      }
    }
  }
  [$twin findITerm CLK] connect $feed
}
puts "free register tree: $count registers, $levels buffer levels"
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
set port_buffer [odb::dbInst_create $block $pin_master clkbuf_port]
[$port_buffer findITerm Y] connect $root_net
place_at $port_buffer $centre_x $centre_y PLACED

# LEAVES OF THE REGISTER TREE
# The leaf nets are those below the root that reach registers through buffers alone.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaf_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend nets $next }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $root_net} {
    lappend leaf_buffers [driver_of $net]
  }
}
if {![llength $leaf_buffers]} { error "no leaf of the register tree found" }

# Each SRAM gets a BUFx12 of its own beside its clock pin. The SRAMs' pins are at
# the north edge, up to 110 um from any leaf of the register tree.
set buffer_width [$buffer_master getWidth]
set halo [expr {round($macro_halo_x * $dbu)}]

proc hook_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc hook {block master name pin x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set hooks {}
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo + $row_height}]
  } else {
    set x [expr {[$box xMin] - $halo - $row_height - $buffer_width}]
  }
  set y [expr {min($pin_y, [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set buffer [hook $block $buffer_master "clkbuf_sram_$index" $pin $x $y]
  dict set hooks $buffer [list $pin]
  incr index
}

foreach gate $gates {
  set pin [$gate findITerm CLK]

  # The gate's registers, through its own tree
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend sinks $iterm
      }
    }
  }
  dict set hooks $gate $sinks
}

# TARGETS
# Each hook is balanced to its group's target latency, and so is each leaf
# below it. A one-level gate hangs in the register tree and cannot be offset.
set hook_target [dict create]
set sink_target [dict create]
dict for {hook sinks} $hooks {
  set gate [expr {[string match ICG* [[$hook getMaster] getName]] ? [$hook getName] : ""}]
  set targets {}
  foreach iterm $sinks {
    set target [dict get [clock_group_of $clock_targets [[$iterm getInst] getName] $gate] target]
    dict set sink_target $iterm $target
    lappend targets $target
  }
  set targets [lsort -unique -real $targets]
  if {[llength $targets] != 1} { error "[$hook getName] clocks pins of targets $targets" }
  if {$hook in $free_gates && $targets != 0} { error "[$hook getName] hangs in the register tree with a target of $targets ps" }
  dict set hook_target $hook [lindex $targets 0]
}

# HOOK TREE
# The hooks get a small tree of their own, built the same way: groups of up to
# twelve hooks within 60 um, then of six, each under a BUFx24. Its root buffer
# stands at the hooks' centre and is fed from the pin buffer beside the free
# tree's repeater rather than behind the free tree's root: fed from that root,
# the latest gate was 73 to 81 ps behind the free registers (run C10).
# Each hook is then delayed to the free registers' arrival. Groups of twelve at
# every level, with up to sixteen leaves under a gate (run C14), took 19 ps off
# the mean but spread the arrivals on global routes over 83 ps instead of 60
# (runs R13, R12), and its repair took 4,529 hold buffers instead of 501.
#
# A gate with two levels of its own below it joins the hook tree one level up,
# beside the first level's buffers, which saves it one stage of the two that it
# passed beyond a free register's (its gate, and one hook level more than the
# free tree's levels above its leaves' parents). With every hook on the first
# level, the gates of 62 such trees were 80 to 90 ps late at the first balance
# round, the register tree was delayed by five buffers to meet them and the
# registers' mean reached 408 ps at SS (R12); the SRAMs and the gates of one
# level took chains of delay buffers (run C15).
set shallow {}
set deep {}
set hook_count 0
set sum_x 0.0
set sum_y 0.0
dict for {hook sinks} $hooks {
  if {$hook in $free_gates} continue
  set pin [hook_pin $hook]
  lassign [$pin getAvgXY] - x y
  set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
  if {[dict exists $gate_levels $hook] && [dict get $gate_levels $hook] >= 2} {
    lappend deep $point
  } else {
    lappend shallow $point
  }
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr hook_count
}
set hooks_x [expr {$sum_x / $hook_count}]
set hooks_y [expr {$sum_y / $hook_count}]
set points {}
if {[llength $shallow]} {
  set points [build_level $block [split_groups $shallow 12 60.0] $pin_master clkbuf_hook 0]
}
set points [concat $points $deep]
puts "hook tree: [llength $shallow] hooks on the first level, [llength $deep] gates one level up"
set level 1
while {[llength $points] > 4} {
  set groups [split_groups $points 6 1000.0]
  set points [build_level $block $groups $pin_master clkbuf_hook $level]
  incr level
}
set hook_root [odb::dbInst_create $block $pin_master clkbuf_hooks]
set hook_net [odb::dbNet_create $block clk_hooks]
$hook_net setSigType CLOCK
[$hook_root findITerm Y] connect $hook_net
place_at $hook_root $hooks_x $hooks_y PLACED
foreach point $points {
  [lindex $point 2] connect $hook_net
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_hook_* [$inst getName]]} {
    [output_net $inst] setSigType CLOCK
  }
}

# TRUNK
# One trunk of BUFx24s, at most 60 um apart, runs from the pin buffer to the
# point halfway between the free tree's root and the hook tree's root, and
# feeds both. In C15 the pin buffer drove both roots over unbuffered wires of
# about 90 and 180 um; the long hook wire took 71.5 ps at FF on global routes
# with 215 ps of slew at its end, against cell delays of 15 to 30 ps, so the
# hook branches slowed less from FF to SS than the free ones, and hold at FF
# missed by 22.8 ps after the global route's repair. A trunk of buffers keeps
# each branch's delay in its cells, and the timer's common path pessimism
# removal then takes the trunk's on-chip variation out of every check between
# gated and free registers.
set trunk_span 60.0
set split_x [expr {($centre_x + $hooks_x) / 2}]
set split_y [expr {($centre_y + $hooks_y) / 2}]
set trunk_length [expr {(abs($split_x - $clock_pin_x) + abs($split_y - $clock_pin_y)) / $dbu}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_span)))}]
set feed $pin_net
for {set index 1} {$index <= $trunk_count} {incr index} {
  set buffer [odb::dbInst_create $block $pin_master "clkbuf_trunk_$index"]
  set net [odb::dbNet_create $block "clk_trunk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  place_at $buffer [expr {$clock_pin_x + ($split_x - $clock_pin_x) * $index / $trunk_count}] \
    [expr {$clock_pin_y + ($split_y - $clock_pin_y) * $index / $trunk_count}] PLACED
  set feed $net
}
[$port_buffer findITerm A] connect $feed
[$hook_root findITerm A] connect $feed
puts [format "trunk: %d buffers over %.1f um" $trunk_count $trunk_length]

# LONG WIRES
# Any other wire of the tree longer than 70 um from its driver to a sink gets a
# BUFx24 halfway, for the same reason: in C15 the hook root drove its second
# level over up to 110 um (52.8 ps of wire at FF), and the free root its third
# level over up to 90 um.
set repeat_span [expr {round(70.0 * $dbu)}]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  lassign [[$inst findITerm Y] getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $repeat_span} continue
    set buffer [odb::dbInst_create $block $pin_master "clkbuf_long_$repeaters"]
    set long_net [odb::dbNet_create $block "clkbuf_long_net_$repeaters"]
    $long_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $long_net
    $iterm connect $long_net
    place_at $buffer [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] PLACED
    incr repeaters
  }
}
puts "long wires: $repeaters repeaters"
global_connect

# SPREAD
# Leaf buffers of interleaved branches, such as the entries of one FIFO, land on
# the same spots, and a column of them left no M2 and M3 tracks for their own
# leaf wires in run S2. No two clock buffers are left within 3 um by 1 um of
# each other before legalization.
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_cells $inst }
}
set pitch_x [expr {round(3.0 * $dbu)}]
set pitch_y [expr {round(1.0 * $dbu)}]
set taken {}
set spread 0
foreach inst [lsort -command {apply {{a b} {expr {[$a getName] < [$b getName] ? -1 : 1}}}} $clock_cells] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} continue
  lassign [$inst getLocation] x y
  set found 0
  for {set ring 0} {$ring < 8 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      foreach dy [list [expr {-$ring}] $ring] {
        set cell_x [expr {$x / $pitch_x + $dx}]
        set cell_y [expr {$y / $pitch_y + $dy}]
        if {![dict exists $taken "$cell_x,$cell_y"]} {
          dict set taken "$cell_x,$cell_y" 1
          if {$dx || $dy} {
            set new_x [expr {min(max($x + $dx * $pitch_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set new_y [expr {min(max($y + $dy * $pitch_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $new_x $new_y
            incr spread
          }
          set found 1
          break
        }
      }
    }
  }
}
puts "spread: [llength $clock_cells] clock cells, $spread moved"
detailed_placement

# CONSTRAINTS WITH THE TREE
# The constraints are read again with the tree built, so that the clock is
# propagated with real slews (in C12 the first reading, before the tree
# existed, gave arrivals 167 ps early). Clock wires are estimated on M5 to M7
# (flow/timing_setup.tcl), where the trunk and upper levels route; the leaves,
# at most 30 um across, route on M2 and M3 and are estimated low by about half
# their wire resistance. From global route on every wire is estimated on the
# layers of its guide. Balancing on global routes instead was tried in C29:
# the first route alone took 10 to 30 minutes, and the repair after the tree
# then stopped on an inconsistent parasitics state (EST-0104).
set ::clock_tree_built 1
read_sdc_strict $::env(IBA_SDC)
proc estimate_tree {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
estimate_tree

# CLOCK-PATH SLEW
# The tree is built to the SDC's clock-path limit at SS, with 4 ps kept for
# the step from placement estimates to the extraction. With 8 ps (run C31)
# each driver sized up loaded the level above it, and six rounds of sizing
# and repeaters left two upper buffers over.
set slew_bound [expr {$slew_limit - 4.0}]
# A driver still over at its largest size is split: a twin on the same
# inputs takes the half of its sinks on its side, and each stands at the
# centre of its own. Drivers of the upper levels, whose sinks are BUFx24s,
# are not split, since each twin loads the net above it: in C29 that ran up
# the trunk to the pin buffer.
proc split_driver {inst {force 0}} {
  global dbu core row_height
  set block [ord::get_db_block]
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  set net [$out getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {[llength $points] < 2} { return 0 }
  foreach point $points {
    if {!$force && [[[[lindex $point 2] getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_SL"} { return 0 }
  }
  set halves [split_groups $points [expr {([llength $points] + 1) / 2}] 1000.0]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block "[$net getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$out getMTerm] getName]] connect $twin_net
  foreach half $halves owner [list $inst $twin] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $half {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      if {$owner eq $twin} {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $twin_net
      }
    }
    set x [expr {$sum_x / [llength $half] * $dbu - [[$owner getMaster] getWidth] / 2}]
    place_at $owner $x [expr {$sum_y / [llength $half] * $dbu}] PLACED
  }

  # A split hook becomes two hooks with the same target
  global hooks hook_target free_gates
  if {[dict exists $hooks $inst]} {
    dict set hooks $inst [sinks_below $inst]
    dict set hooks $twin [sinks_below $twin]
    dict set hook_target $twin [dict get $hook_target $inst]
    if {$inst in $free_gates} { lappend free_gates $twin }
  }
  return 1
}

# The register and SRAM clock pins below a tree cell, through buffers
proc sinks_below {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        set next [output_net $cell]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A driver of the upper levels still over gets a BUFx24 halfway to its
# farthest sink.
proc repeat_farthest {inst} {
  global pin_master core row_height
  set block [ord::get_db_block]
  set net [output_net $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] - driver_x driver_y }
  }
  set farthest ""
  set distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d > $distance} {
      set distance $d
      set farthest $iterm
      set far_x $x
      set far_y $y
    }
  }
  if {$farthest eq ""} { return 0 }
  set index [llength [lsearch -all [lmap cell [$block getInsts] {$cell getName}] clkbuf_slew_*]]
  set buffer [odb::dbInst_create $block $pin_master "clkbuf_slew_$index"]
  set long_net [odb::dbNet_create $block "clkbuf_slew_net_$index"]
  $long_net setSigType CLOCK
  $farthest disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $long_net
  $farthest connect $long_net
  place_at $buffer [expr {($far_x + $driver_x) / 2}] [expr {($far_y + $driver_y) / 2}] PLACED
  return 1
}

# A driver that is still over after two repeaters is split after all. In
# W5's first start a free level-2 driver stayed over the bound through seven
# rounds of one repeater each and ended at 74.4 ps.
proc size_tree {bound} {
  set repeated [dict create]
  for {set round 0} {$round < 10} {incr round} {
    lassign [size_clock_drivers $bound] resized over
    if {[llength $over]} { puts "clock slew: over [lrange $over 0 9]" }
    set split 0
    foreach entry $over {
      set name [lindex $entry 0]
      set inst [[ord::get_db_block] findInst $name]
      if {[dict exists $repeated $name] && [dict get $repeated $name] >= 2} {
        incr split [split_driver $inst 1]
      } elseif {![split_driver $inst]} {
        incr split [repeat_farthest $inst]
        dict incr repeated $name
      } else {
        incr split
      }
    }
    if {$split} { puts "clock slew: $split drivers split or repeated" }
    if {!$resized && !$split} break
    estimate_tree
  }
  if {[llength $over] || $resized || $split} { error "clock slew over $bound ps after sizing: [lrange $over 0 9]" }
}
size_tree $slew_bound

# BALANCE
# A hook that clocks its sinks early gets one more BUFx12 in front of it each
# round, and one that is late loses one. A hook that is late before any delay
# first moves up the hook tree; if hooks are still late, the register tree
# itself is delayed in front of its root buffer.
proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "no clock arrives at [get_full_name $pin]" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [slow_arrival $iterm]}] }
  return [expr {$total / [llength $iterms]}]
}

proc mean_deviation {iterms} {
  global sink_target
  set total 0.0
  foreach iterm $iterms {
    set target [expr {[dict exists $sink_target $iterm] ? [dict get $sink_target $iterm] : 0.0}]
    set total [expr {$total + [slow_arrival $iterm] - $target}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc insert_delay {block master name pin} {
  set inst [$pin getInst]
  set feed [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set free_pins {}
foreach leaf $leaf_buffers {
  foreach iterm [[output_net $leaf] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend free_pins $iterm
    }
  }
}

# FREE SUBTREES
# The subtrees two levels below the free tree's root are balanced against the
# latest of them before the hooks are: a subtree that clocks its registers early
# gets BUFx12s in front of its buffer, one for each 20 ps. The grouping above
# evens the wires, not the loads or the distances below them.
set subtree_level [expr {$levels - 2}]
set subtrees [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_free_${subtree_level}_* [$inst getName]]} continue
  set pins {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [output_net $sink]
      } elseif {[string match ICG* [$master getName]]} {
        # A gate in the register tree is weighed by its registers
        lappend nets [output_net $sink]
      } elseif {[$master isSequential]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins]} { dict set subtrees $inst $pins }
}
set subtree_delays 0
for {set round 0} {$round < 2} {incr round} {
  estimate_tree
  set means [dict create]
  dict for {buffer pins} $subtrees { dict set means $buffer [mean_arrival $pins] }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "subtree round %d: %d subtrees from %.1f to %.1f ps" $round [dict size $means] $earliest $latest]
  set added 0
  dict for {buffer mean} $means {
    set steps [expr {round(($latest - $mean) / 20.0)}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_delay $block $delay_master "clkbuf_subtree_$subtree_delays" [$buffer findITerm A]
      incr subtree_delays
      incr added
    }
  }
  if {!$added} break
}
puts "subtrees: $subtree_delays delay buffers"

set delay_index 0
set root_delays 0
set tolerance 12.0
set delay_step 20.0                             ;# one SLVT BUFx12 into one pin at SS (C10)
for {set round 0} {$round < 12} {incr round} {
  estimate_tree
  set target [mean_arrival $free_pins]
  set offsets {}
  set report {}
  set worst 0.0
  set late 0.0
  dict for {hook sinks} $hooks {
    set offset [expr {[mean_arrival $sinks] - $target - [dict get $hook_target $hook]}]
    dict set offsets $hook $offset
    lappend report [list [$hook getName] $offset]
    set worst [expr {max($worst, abs($offset))}]
    set pin [hook_pin $hook]
    if {$hook ni $free_gates && ![string match clkbuf_delay_* [[driver_of [$pin getNet]] getName]]} {
      set late [expr {max($late, $offset)}]
    }
  }
  puts [format "balance round %d: free registers at %.1f ps, worst hook %.1f ps off, latest undelayed %.1f ps" \
    $round $target $worst $late]
  foreach entry [lrange [lsort -real -decreasing -index 1 $report] 0 4] {
    puts [format "  %s %+.1f ps" {*}$entry]
  }

  # Hooks late without any delay of their own move one level up the hook
  # tree, onto the net that feeds their buffer; a buffer left with no load
  # goes. In C15, with every gate at its first place, the registers of the
  # latest gates came 20 to 24 ps after the free registers, and the register
  # tree waited in a delay buffer of 19 ps for them; in C16 nine gates moved
  # and the register tree waited in none.
  set moved 0
  dict for {hook offset} $offsets {
    if {$offset <= $tolerance} continue
    set pin [hook_pin $hook]
    set driver [driver_of [$pin getNet]]
    if {![string match clkbuf_hook_* [$driver getName]]} continue
    set own_net [$pin getNet]
    $pin disconnect
    $pin connect [[$driver findITerm A] getNet]
    incr moved
    set loads 0
    foreach iterm [$own_net getITerms] { incr loads [$iterm isInputSignal] }
    if {!$loads} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $own_net
    }
  }
  if {$moved} {
    puts "balance: $moved late hooks moved one level up"
    continue
  }

  # Hooks late at the top of the hook tree: the register tree waits. The
  # gates inside the register tree wait with it, so they are left out.
  if {$late > $tolerance && $root_delays < 6} {
    insert_delay $block $delay_master "clkbuf_root_delay_$root_delays" [$port_buffer findITerm A]
    incr root_delays
    continue
  }

  set changed 0
  dict for {hook offset} $offsets {
    set pin [hook_pin $hook]
    set driver [driver_of [$pin getNet]]
    if {$offset < -$tolerance} {
      set steps [expr {max(1, round(-$offset / $delay_step))}]
      for {set step 0} {$step < $steps} {incr step} {
        insert_delay $block $delay_master "clkbuf_delay_$delay_index" $pin
        incr delay_index
      }
      incr changed
    } elseif {$offset > $tolerance && [string match clkbuf_delay_* [$driver getName]]} {
      set feed [[$driver findITerm A] getNet]
      set delay_net [$pin getNet]
      $pin disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $delay_net
      $pin connect $feed
      incr changed
    }
  }
  if {!$changed} break
}
puts "balance: $root_delays delay buffers at the register tree's root, [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_delay_*]] in front of hooks"

# INSERTION
# The plan's clock budget asks for an insertion of about 300 ps at SS. If the
# tree above reaches the registers earlier, the rest is put in front of the pin
# buffer, on the path that every register shares, where the timer's common path
# pessimism removal takes its on-chip variation out of every register-to-register
# check again; the port budgets count from the mean arrival. Two rounds, since
# each buffer's delay depends on the one behind it.
set insertion_target 290.0
set pads 0
for {set round 0} {$round < 2} {incr round} {
  estimate_tree
  set mean [mean_arrival $free_pins]
  set steps [expr {round(($insertion_target - $mean) / $delay_step)}]
  puts [format "insertion round %d: free registers at %.1f ps, %d buffers to add" $round $mean $steps]
  if {$steps <= 0} break
  for {set step 0} {$step < $steps} {incr step} {
    insert_delay $block $delay_master "clkbuf_insertion_$pads" [$pin_buffer findITerm A]
    incr pads
  }
}
estimate_tree
puts [format "insertion: %d buffers in front of the pin buffer, free registers at %.1f ps" $pads [mean_arrival $free_pins]]

# EARLY LEAVES
# The balance above works on subtrees and hooks; within them, a leaf with few
# registers, or near its buffer, clocks them early. On C17's detailed route
# (R15) the earliest 3,300 clock pins, 352 to 370 ps against a mean of 386 ps,
# were on such leaves below the gates, and with the latest at 416 ps they made
# a skew of 63 ps. A leaf whose registers arrive more than 15 ps before the
# mean of all registers gets BUFx12s in front of its buffer, one for each 20 ps
# (run C19).
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set driver [driver_of [$pin getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict lappend leaf_drivers $driver $pin
}
set leaf_delays 0
for {set round 0} {$round < 2} {incr round} {
  estimate_tree
  set all_pins [concat {*}[dict values $leaf_drivers]]
  set mean_all [mean_deviation $all_pins]
  set added 0
  dict for {driver pins} $leaf_drivers {
    set offset [expr {$mean_all - [mean_deviation $pins]}]
    if {$offset <= 15.0} continue
    set steps [expr {max(1, round($offset / 20.0))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_delay $block $delay_master "clkbuf_leaf_$leaf_delays" [$driver findITerm A]
      incr leaf_delays
      incr added
    }
  }
  puts [format "early leaves round %d: mean deviation of all registers %.1f ps, %d delay buffers" $round $mean_all $added]
  if {!$added} break
}
global_connect

# The balance's delay cells load the tree's drivers again.
estimate_tree
size_tree $slew_bound

# SCAN ORDER
# Chains are reordered along the leaves of the tree (flow/scan_restitch.tcl). In C2,
# with the placement order alone, 6,402 of the 10,300 endpoints that needed hold
# buffers were scan inputs.
source $::env(FLOW_DIR)/scan_restitch.tcl
restitch_chains $block $scan_chain_count $::env(IBA_BUILD)/scan_chains.txt

# HOLD CELLS
# The platform's list bars every *xp* cell, the HB delay cells too. Hold repair may
# use the LVT ones, which give more delay per cell than a chain of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc_strict $::env(IBA_SDC)
estimate_parasitics -placement

report_clock_skew > $reports/4_1_cts_clock.rpt
report_clock_latency >> $reports/4_1_cts_clock.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup first, then hold at both corners. The 5 ps hold margin covers the step
# from placement estimates to extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

# LEGALIZE
# Mirroring follows in a session of its own (flow/cts_mirror.tcl): run in this
# session, after the tree was built, it chose between orientations of equal
# wire length by the session's history, and two runs of one flow on one
# placement (S10 and S11) mirrored three cells otherwise; from the written
# database, in a fresh session, it repeated every time (repeatability record).
detailed_placement
global_connect
check_placement -verbose
check_constraints "clock tree"
check_supply
write_db $::env(IBA_BUILD)/4_1_cts_legal.odb

# REPORTS
# Before mirroring, which moves no cell and changes only pin positions.
estimate_parasitics -placement
report_clock_skew >> $reports/4_1_cts_clock.rpt
report_clock_latency >> $reports/4_1_cts_clock.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/4_1_cts_timing.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $reports/4_1_cts_timing.rpt
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/4_1_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_1_cts_electrical.rpt
