source $::env(FLOW_DIR)/settings.tcl

read_db $::env(IBA_BUILD)/2_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# FIND THE SRAMS
# Each port's pair is found by master and by the port number in the instance path,
# which may read u_port_2/u_data/u_ram or gen_port[2].u_sram_data.u_ram.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $data_master $link_master]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -nocase {port[^0-9a-z]*([0-9]+)} $name -> port] || $port > 5} {
    error "no port number in the path of SRAM $name"
  }
  set role [expr {$master eq $data_master ? "data" : "link"}]
  if {[info exists sram($role,$port)]} {
    error "two $role SRAMs for port $port: [$sram($role,$port) getName] and $name"
  }
  set sram($role,$port) $inst
}
foreach role {data link} {
  for {set port 0} {$port < 6} {incr port} {
    if {![info exists sram($role,$port)]} { error "no $role SRAM for port $port" }
  }
}

# PLACE THE PAIRS
# Data SRAMs stand in one row under the north edge, port 0 to 5 from west to east.
# The even port of each pair is mirrored (FN) so that both pin edges face the channel
# between them, and each link SRAM stands below its data SRAM, flush with its pin edge.
# x stays on the site grid, y on the 2.16 um grid where rows and M4 tracks meet.
proc snap {value grid} { expr {int(floor($value / $grid + 1e-6)) * $grid} }
proc place {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set data_width [expr {double([[$sram(data,0) getMaster] getWidth]) / $dbu}]
set data_height [expr {double([[$sram(data,0) getMaster] getHeight]) / $dbu}]
set link_width [expr {double([[$sram(link,0) getMaster] getWidth]) / $dbu}]
set link_height [expr {double([[$sram(link,0) getMaster] getHeight]) / $dbu}]
set site [expr {double($site_width) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set channel [expr {($core_x1 - $core_x0 - 6 * $data_width - 2 * $pair_gap) / 3}]
set data_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $data_height}] $macro_grid_y]}]
set link_y [expr {$data_y - [snap [expr {$link_height + $link_gap}] $macro_grid_y]}]
puts [format "channels %.2f um, data SRAMs at y %.2f, link SRAMs at y %.2f" $channel $data_y $link_y]

for {set pair 0} {$pair < 3} {incr pair} {
  set west [expr {$core_x0 + $pair * (2 * $data_width + $channel + $pair_gap)}]
  set east [expr {$west + $data_width + $channel}]
  set west_x [expr {$core_x0 + [snap [expr {$west - $core_x0}] $site]}]
  set east_x [expr {$core_x0 + [snap [expr {$east - $core_x0}] $site]}]
  set link_x [expr {$core_x0 + [snap [expr {$west_x + $data_width - $link_width - $core_x0}] $site]}]
  place $sram(data,[expr {2 * $pair}]) $west_x $data_y MY
  place $sram(link,[expr {2 * $pair}]) $link_x $link_y MY
  place $sram(data,[expr {2 * $pair + 1}]) $east_x $data_y R0
  place $sram(link,[expr {2 * $pair + 1}]) $east_x $link_y R0
}

# CHECK THE MACROS
set boxes {}
foreach key [array names sram] {
  set box [$sram($key) getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "$key SRAM [$sram($key) getName] is outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "$key SRAM overlaps $other SRAM"
    }
  }
  lappend boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "%-7s %-40s %-3s %8.3f %8.3f" $key [$sram($key) getName] [$sram($key) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ROWS AND TAPS
# Rows are cut around each SRAM, which leaves a keep-out of the halo for pin access
# and for the hold buffers at the SRAM inputs.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

write_db $::env(IBA_BUILD)/2_3_macros.odb
