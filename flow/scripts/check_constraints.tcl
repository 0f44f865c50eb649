# ----------------------------------------------------------------------------
# check_constraints.tcl  Flow checks after global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/checks.tcl

# Cells added since the grid
global_connect

# Cells are not yet in rows, so the grid itself is checked after the
# detailed placement.
check_macros
check_supply_pins
check_timing_setup
