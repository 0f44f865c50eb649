# ----------------------------------------------------------------------------
# global_route_top.tcl  Global route of the top with its overflow left in
# ----------------------------------------------------------------------------

# The stock step routes the nets that its power recovery changed with
# global_route -end_incremental, which stops on any overflow (GRT-0116)
# even where the first route was allowed to keep it. The top's band
# overflows, so its step is this one: the route, the guides and the
# database, without the incremental steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
