source $::env(FLOW_DIR)/settings.tcl

read_db $::env(IBA_BUILD)/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SYNCHRONIZER
# The flops that rst_n reaches through buffers and inverters, and the flops that those
# feed the same way, form the reset synchronizer and stay out of scan, as does any flop
# whose name matches sync_pattern.
proc driven_flops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[regexp {^DFF} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set synchronizer {}
foreach first [driven_flops [[$block findBTerm rst_n] getNet]] {
  lappend synchronizer [$first getName]
  foreach second [driven_flops [[$first findITerm QN] getNet]] {
    lappend synchronizer [$second getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match $sync_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend synchronizer [$inst getName]
  }
}
set synchronizer [lsort -unique $synchronizer]
if {[llength $synchronizer] < 2} {
  error "expected the two reset synchronizer flops, found: $synchronizer"
}
puts "kept out of scan: [join $synchronizer {, }]"

# Every flop but the reset synchronizer becomes its scan twin: DFFHQNxN to SDFHxN and
# DFFLQNxN to SDFLxN, same size and threshold voltage. SI stays open until the chains
# are stitched after global placement.
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    if {[$master isCore] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {$name in $synchronizer} continue
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr replaced
}

puts "scan flops: $replaced"

write_db $::env(IBA_BUILD)/2_2_scan.odb
