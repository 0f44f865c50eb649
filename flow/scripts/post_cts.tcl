# ----------------------------------------------------------------------------
# post_cts.tcl  Timing repair against the built tree
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival and the planned latency gives
# way to the propagated one. The flow repairs only after this, because
# SKIP_CTS_REPAIR_TIMING leaves its own repair out.
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
