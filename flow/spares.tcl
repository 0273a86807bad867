source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(IBA_BUILD)/3_3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# SPARE GROUPS
# Each group holds the cells below and a tie cell whose net holds every input
# low, so that a metal-only change can take them. A group is 1.866 um2, and 93
# groups are 1% of the standard-cell area of release 1.2 (17,375 um2).
set spare_groups 93
set spare_bin 30.0
set spare_cells {
  sdfh_0 SDFHx1
  sdfh_1 SDFHx1
  nand2 NAND2x1
  nor2 NOR2x1
  nand3 NAND3x1
  nor3 NOR3x1
  aoi21 AOI21x1
  oai21 OAI21x1
  xor2 XOR2x1
  inv_0 INVx2
  inv_1 INVx2
  buf BUFx2
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set group_width [$tie_master getWidth]
foreach {label cell} $spare_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_L" }
  dict set spare_masters $label $master
  incr group_width [$master getWidth]
}

# CELL AREA BY BIN
# Instances are visited by name and areas summed in database units, so that two
# runs give the same database.
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the database" }
  lappend names [$inst getName]
}
set bin_size [expr {round($spare_bin * $dbu)}]
set columns [expr {([$core dx] + $bin_size - 1) / $bin_size}]
set bin_count [expr {$columns * (([$core dy] + $bin_size - 1) / $bin_size)}]
for {set bin 0} {$bin < $bin_count} {incr bin} {
  set bin_area($bin) 0
  set bin_x($bin) 0
  set bin_y($bin) 0
  set bin_cells($bin) {}
}
set total_area 0
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(($x - [$core xMin]) / $bin_size, $columns - 1)}]
  set bin [expr {(($y - [$core yMin]) / $bin_size) * $columns + $column}]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr bin_area($bin) $area
  incr bin_x($bin) [expr {$area * $x}]
  incr bin_y($bin) [expr {$area * $y}]
  lappend bin_cells($bin) [list $x $y]
  incr total_area $area
}

# GROUPS BY BIN
# Shares of the cell area, rounded down, then the largest remainders take the
# groups left over; lsort is stable, so equal remainders go by bin index.
set remainders {}
set left $spare_groups
for {set bin 0} {$bin < $bin_count} {incr bin} {
  set share [expr {$spare_groups * $bin_area($bin)}]
  set bin_groups($bin) [expr {$share / $total_area}]
  incr left -$bin_groups($bin)
  lappend remainders [list $bin [expr {$share % $total_area}]]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
  incr bin_groups([lindex $entry 0])
}

# PLACEMENT
# A bin's centre of area can fall on an SRAM or in a channel between them, so
# the groups start at the cell nearest to it, which lies on a row, and the
# legalizer takes them from there. A bin's groups are stacked a row apart.
proc snap {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

set spares {}
set ties {}
set group 0
for {set bin 0} {$bin < $bin_count} {incr bin} {
  set count $bin_groups($bin)
  if {!$count} continue
  set centre_x [expr {$bin_x($bin) / $bin_area($bin)}]
  set centre_y [expr {$bin_y($bin) / $bin_area($bin)}]
  set nearest ""
  foreach point $bin_cells($bin) {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      lassign $point anchor_x anchor_y
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$anchor_y + ($index - $count / 2) * $row_height}]
    set y [snap [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}] [$core yMin] $row_height]
    set x [expr {min(max($anchor_x - $group_width / 2, [$core xMin]), [$core xMax] - $group_width)}]
    set x [snap $x [$core xMin] $site_width]

    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr x [$tie_master getWidth]
    lappend ties $tie
    foreach {label cell} $spare_cells {
      set master [dict get $spare_masters $label]
      set inst [odb::dbInst_create $block $master spare_${group}_$label]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend spares $inst
    }
    incr group
  }
}
if {$group != $spare_groups} { error "spares: $group groups placed, $spare_groups expected" }

# LEGALIZE
# Every other cell is held in place while the spares are legalized, and is
# released afterwards. The SRAMs stay FIRM and the taps LOCKED.
set held {}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

global_connect

# The repair and cleanup of later stages leave dontTouch cells and nets alone.
# global_connect skips such cells too (ODB-0383), so their supply pins are
# connected first.
foreach inst [concat $ties $spares] {
  $inst setDoNotTouch 1
}
foreach tie $ties {
  [[$tie findITerm L] getNet] setDoNotTouch 1
}
check_placement -verbose
check_supply

# REPORTS
set spare_area 0
foreach inst [concat $ties $spares] {
  set master [$inst getMaster]
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d groups, %d cells and %d ties, %.3f um2" \
  $group [llength $spares] [llength $ties] [expr {double($spare_area) / $dbu / $dbu}]]
report_design_area

write_db $::env(IBA_BUILD)/3_4_spares.odb
