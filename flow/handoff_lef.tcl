read_db $::env(IBA_BUILD)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef $::env(IBA_HANDOFF)/iba.lef

# SUPPLY PINS
# The grid has no supply ports, so VDD and VSS get one here, in this session only,
# with a pin on each M8 and M9 strap. The straps and the V7 and V8 cuts under them
# are then taken out of the wiring, so that the abstract shows the two top layers
# as pins and nothing else, and the top level may route between the straps.
set pin_layers [list [$tech findLayer M8] [$tech findLayer M9]]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} { error "$name already has a port" }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] in $pin_layers} { odb::dbSBox_destroy $box }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ni $pin_layers} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      odb::dbSBox_destroy $box
      incr straps
    }
  }
  if {!$straps} { error "$name has no strap on M8 or M9" }
  puts "$name: $straps pins on M8 and M9"
}

# ABSTRACT
# Every layer that still holds a shape, M1 to M7, is blocked over the bounding box
# of all shapes, which stops about 2 um short of the north and east edges. A blockage
# over the die on M1 stretches that box to the outline.
set die [$block getDieArea]
odb::dbObstruction_create $block [$tech findLayer M1] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
write_abstract_lef -bloat_occupied_layers $lef

# CHECK
set file [open $lef]
set text [read $file]
close $file
if {![regexp {\nMACRO iba\n} $text]} { error "$lef has no macro iba" }
foreach {name use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} { error "$lef has no pin $name" }
  if {![string match "*USE $use ;*" $body] || ![string match "*RECT*" $body]} {
    error "$lef: pin $name is not a $use pin with shapes"
  }
}
set pins [regexp -all {\n  PIN } $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} { error "$lef has $pins pins, the block $ports ports" }
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> blockages]} { error "$lef has no blockages" }
set dbu [$block getDbUnitsPerMicron]
set outline [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![string match "*LAYER $layer ;\n     $outline*" $blockages]} { error "$lef does not block $layer over the die" }
}
if {[regexp {LAYER M[89] ;} $blockages]} { error "$lef blocks M8 or M9" }
puts "$lef: macro iba, $pins pins"
