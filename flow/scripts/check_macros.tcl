# ----------------------------------------------------------------------------
# check_macros.tcl  Macro legality after macro placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/checks.tcl
check_macros
