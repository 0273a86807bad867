# SCAN ORDER ALONG THE CLOCK TREE
# Sourced by cts.tcl once the tree is built. Each chain keeps the flops that the
# stitching after placement gave it, but they are reordered so that flops on the
# same leaf net of the tree follow each other. A link between two flops on one
# leaf sees almost no skew and needs no hold buffer; only the links between
# leaves do. The leaves are visited in the order of their flops' mean position
# in the placement order, and the flops of a leaf keep their placement order,
# so a chain still runs up and down its stripe from the south edge and back.
# The caller's ::sink_target (clock pin to target latency) groups the leaves
# of offset clock groups.
# Rewrites scan_chains.txt for the new order.

proc restitch_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan inputs and gate inputs that net reaches through buffers alone (the
# port buffers, and buffers that repair put on a flop's output). Returns a list of
# iterms.
proc restitch_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB[0-9])} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The flop whose SI the net reaches, "" at the chain's scan_out gate.
proc restitch_next_flop {net} {
  set found [restitch_reach $net]
  if {[llength $found] != 1} { error "net [$net getName] reaches [llength $found] scan inputs" }
  set inst [[lindex $found 0] getInst]
  if {[string match scan_out_gate_* [$inst getName]]} { return "" }
  return $inst
}

proc restitch_chains {block chain_count report_path} {
  # TRACE the chains as stitched after placement
  set chains {}
  set heads {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    # the chain starts on the net that the first SI is on, after the port buffer
    lappend heads [[[lindex [restitch_reach $net] 0] getInst] findITerm SI]
    while {1} {
      set flop [restitch_next_flop $net]
      if {$flop eq ""} break
      if {[info exists seen([$flop getName])]} { error "chain $chain loops at [$flop getName]" }
      set seen([$flop getName]) 1
      lappend members $flop
      set net [restitch_output_net $block $flop QN]
    }
    # the chain must end on its own scan_out gate
    set gate [[lindex [restitch_reach $net] 0] getInst]
    if {[$gate getName] ne "scan_out_gate_$chain"} {
      error "chain $chain ends on [$gate getName]"
    }
    if {[llength $members] < 2} { error "chain $chain has [llength $members] flops" }
    lappend chains $members
  }

  # REORDER by leaf net
  set new_chains {}
  set groups_total 0
  foreach members $chains {
    array unset position_sum
    array unset group
    set position 0
    foreach flop $members {
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf eq "NULL"} { error "[$flop getName] has no clock" }
      set key [$leaf getName]
      lappend group($key) $flop
      if {![info exists position_sum($key)]} { set position_sum($key) 0.0 }
      set position_sum($key) [expr {$position_sum($key) + $position}]
      incr position
    }
    set keys {}
    foreach key [array names group] {
      lappend keys [list $key [expr {$position_sum($key) / [llength $group($key)]}]]
    }
    # Leaves of an offset clock group (a nonzero target in the clock targets)
    # follow each other where the first of them falls, so that the chain
    # enters and leaves the group once.
    set plain {}
    set offset {}
    set first_offset -1
    foreach entry [lsort -real -index 1 $keys] {
      set flop [lindex $group([lindex $entry 0]) 0]
      set clock_pin [$flop findITerm CLK]
      if {[dict exists $::sink_target $clock_pin] && [dict get $::sink_target $clock_pin] != 0} {
        if {$first_offset < 0} { set first_offset [llength $plain] }
        lappend offset $entry
      } else {
        lappend plain $entry
      }
    }
    if {$first_offset >= 0} { set plain [linsert $plain $first_offset {*}$offset] }
    set ordered {}
    foreach entry $plain {
      lappend ordered {*}$group([lindex $entry 0])
    }
    incr groups_total [llength $keys]
    lappend new_chains $ordered
  }

  # RESTITCH: every SI pin is taken off and put on its new predecessor's QN
  set report [open $report_path w]
  puts $report "# Generated by flow/scan_restitch.tcl, after the clock tree"
  puts $report "# Every link inverts. A flop at an odd position holds the complement of the bit"
  puts $report "# shifted in at scan_in, and a chain of odd length gives its data inverted at scan_out."
  set members_text {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $new_chains $chain]
    set source [[lindex $heads $chain] getNet]
    foreach flop $members { [$flop findITerm SI] disconnect }
    set position 0
    foreach flop $members {
      [$flop findITerm SI] connect $source
      lappend members_text "$chain $position [$flop getName]"
      set source [restitch_output_net $block $flop QN]
      incr position
    }
    set a [[$block findInst "scan_out_gate_$chain"] findITerm A]
    $a disconnect
    $a connect $source
    set length [llength $members]
    puts $report [format "chain %d  scan_in\[%d\] to scan_out\[%d\]  %d flops  %s at scan_out" \
      $chain $chain $chain $length [expr {$length % 2 ? "inverted" : "true"}]]
  }
  puts $report "# chain  position  instance"
  puts $report [join $members_text \n]
  close $report

  # Buffers that fed only scan inputs drive nothing now, and go, with their nets.
  # A flop's output net that fed only its SI link is removed too. Spare buffers
  # (flow/spares.tcl) drive nothing by design and stay.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} continue
      if {[$inst isFixed] || [string match clk* [$inst getName]]} continue
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  foreach members $chains {
    foreach flop $members {
      set net [[$flop findITerm QN] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan restitch: $removed buffers left without load removed"
  puts "scan chains reordered along the clock tree: $groups_total leaf groups in $chain_count chains"
}
