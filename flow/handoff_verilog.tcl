read_db $::env(IBA_BUILD)/6_final.odb
set block [ord::get_db_block]

# NETLISTS
# Taps and fillers stay out of the timing netlist. The LVS netlist keeps the taps,
# which tie the wells, and leaves out the plain fillers, which hold no device and
# would be a million instances.
set physical_cells {}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    lappend physical_cells [$master getName]
    if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $::env(IBA_HANDOFF)/iba.v

# The grid has no supply ports, and without them VDD and VSS come out as wires.
# They are added here, in this session only, after the timing netlist is written.
foreach name {VDD VSS} {
  if {[$block findBTerm $name] ne "NULL"} continue
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(IBA_HANDOFF)/iba_pg.v

# CHECK
foreach netlist {iba.v iba_pg.v} {
  set file [open $::env(IBA_HANDOFF)/$netlist]
  set text [read $file]
  close $file
  if {![regexp {(^|\n)module iba\s*\(} $text]} { error "$netlist has no module iba" }
  if {$netlist eq "iba_pg.v"} {
    foreach name {VDD VSS} {
      if {![regexp "\n\\s*inout $name;" $text] || ![string match "*.$name\($name\)*" $text]} {
        error "$netlist has no supply port $name or no instance on it"
      }
    }
  }
  puts "$netlist: [string length $text] bytes"
}
