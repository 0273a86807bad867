read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set limit 0.25

# COUNT BY THRESHOLD VOLTAGE
# Taps, fill and decap have no logic function and are left out, as are the macros.
set total 0
set slvt 0
set lvt 0
set physical 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {[string match *_L $name]} {
    incr lvt
  } else {
    lappend other $name
  }
}

puts "standard cells: $total (LVT $lvt, SLVT $slvt, other [llength $other]), physical cells left out: $physical"
if {$total == 0} {
  puts "SLVT FAIL no standard cells in $::env(OWN_ODB)"
  exit 1
}
if {[llength $other]} {
  puts "SLVT FAIL [llength $other] cells of neither LVT nor SLVT, first [lindex $other 0]"
  exit 1
}
set share [expr {double($slvt) / $total}]
set figure [format "%.2f%% (%d of %d standard cells)" [expr {100 * $share}] $slvt $total]
if {$share > $limit} {
  puts "SLVT FAIL $figure, above [expr {round(100 * $limit)}]%"
  exit 1
}
puts "SLVT PASS $figure"
