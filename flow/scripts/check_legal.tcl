# ----------------------------------------------------------------------------
# check_legal.tcl  Placement legality after detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/checks.tcl

# Repair buffers since the grid
global_connect

# check_placement stops the run on an illegal cell
check_placement -verbose
check_macros
check_supply_pins
check_grid
