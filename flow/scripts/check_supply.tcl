# ----------------------------------------------------------------------------
# check_supply.tcl  Supply connection check after the grid
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/checks.tcl
check_supply_pins
check_grid
