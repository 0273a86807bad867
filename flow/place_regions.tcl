# STAGING REGION
# The staging registers sit on the lane side, so that the SRAM read data is the
# one long wire to the lanes. Only registers keep their unit's name in the flat
# netlist, so only they join the group. The placers keep every other cell out of
# a region, whatever its type, so the region is cut into stripes of rows with free
# stripes between them for the staging and lane muxes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set staging_fill 0.4                            ;# register area over stripe area
set stripe_rows 8
set lane_strip 28.0                             ;# um kept free above the lane pins

set members {}
set member_area 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_port\[[0-9]+\]\.u_staging\.} $name]} continue
  set master [$inst getMaster]
  lappend members $inst
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $members]} { error "no staging registers found" }

# Width from the lane pins to the east core edge
set core [$block getCoreArea]
set lane_pins {}
foreach bterm [$block getBTerms] {
  if {[string match lane* [$bterm getName]]} { lappend lane_pins [[$bterm getBBox] xMin] }
}
if {![llength $lane_pins]} { error "no lane pins found" }
set x_low [tcl::mathfunc::min {*}$lane_pins]
set x_high [$core xMax]

# Stripes from the register area, each a whole number of rows
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set stripe_height [expr {$stripe_rows * $row_height}]
set stripe_area [expr {double($x_high - $x_low) * $stripe_height / $dbu / $dbu}]
set stripes [expr {int(ceil($member_area / $staging_fill / $stripe_area))}]
set y_low [expr {[$core yMin] + int(ceil($lane_strip * $dbu / $row_height)) * $row_height}]

set region [odb::dbRegion_create $block staging]
$region setRegionType INCLUSIVE
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set y [expr {$y_low + 2 * $stripe * $stripe_height}]
  odb::dbBox_create $region $x_low $y $x_high [expr {$y + $stripe_height}]
}
set group [odb::dbGroup_create $region staging]
foreach inst $members { $group addInst $inst }

puts [format "staging region x %.2f to %.2f um, y %.2f to %.2f um in %d stripes, %d registers, %.1f um2" \
  [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] [expr {double($y_low) / $dbu}] \
  [expr {double($y_low + (2 * $stripes - 1) * $stripe_height) / $dbu}] $stripes \
  [llength $members] $member_area]
