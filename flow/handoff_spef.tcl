source $::env(FLOW_DIR)/settings.tcl
read_db $::env(IBA_BUILD)/6_final.odb
set block [ord::get_db_block]
set spef $::env(IBA_HANDOFF)/iba_nominal.spef

# EXTRACTION
# The platform's rules hold one process corner, model 0, with no name. It is
# written as the nominal SPEF, and both timing corners read it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# CHECK
# Every routed signal net should have its parasitics in the file.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed
}
if {!$routed} { error "[$block getName] has no routed signal net" }
if {![file exists $spef]} { error "extraction wrote no $spef" }
set file [open $spef]
set nets 0
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} { incr nets }
}
close $file
if {$nets < $routed} { error "$spef has $nets nets, the layout $routed routed ones" }
puts "$spef: $nets nets"
