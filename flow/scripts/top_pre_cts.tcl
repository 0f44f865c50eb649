# ----------------------------------------------------------------------------
# top_pre_cts.tcl  Top's steps ahead of the clock tree
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pre_cts.tcl
source $::env(FLOW_SCRIPTS)/top_clock_trunk.tcl
