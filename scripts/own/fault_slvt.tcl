read_db $::env(OWN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every third LVT logic cell moves to its SLVT twin, which lifts the share well above 25%.
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped to SLVT: $swapped"
write_db $::env(OWN_FAULT_ODB)
