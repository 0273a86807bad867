source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl

# Each sign-off mode's SDC on the placed database: every name must match and every
# endpoint must be constrained.
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IBA_PLACED)
set sdc $::env(IBA_MODE_SDC)
read_sdc_strict $sdc
check_constraints [file tail $sdc]
