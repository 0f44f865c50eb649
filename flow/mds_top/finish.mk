# ----------------------------------------------------------------------------
# finish.mk  Route and ECO settings of the top
# ----------------------------------------------------------------------------

# ============================================================================
# Routing
# ============================================================================

# Global route keeps what overflow its iterations leave, so that detailed
# route can still clear it. The band overflowed by 32,920 tracks in the
# floorplan of run t4 and by 4,227 in that of run e1. On run t5's tree, 30
# iterations ended at 10,583 and 10 at 3,495, because the later ones push
# wires over the partitions.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/../finish/clear_ndr.tcl
export ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# Repair against the global route's parasitics, then route again
# (global_route_top.tcl)
export TOP_GRT_REPAIR = 1
# The hold repair at global route works from the router's estimates, which
# sign-off's extraction undercut by up to 0.13 ns: with the margin of 0.05
# ns, run t14 missed hold by 0.029 ns on region_b's data pins and by 0.083
# ns from scan_in[17] in shift.
export HOLD_SLACK_MARGIN = 0.15
# SRAM inputs whose driver stands this far away get a buffer at the pin
export TOP_SRAM_PIN_DISTANCE = 500

# Bounded, so that a route that does not converge still ends in time for
# sign-off, which then lists what is left. On run e3's global route the
# router's count fell to 105 after 7 passes and 49 after 17.
export DETAILED_ROUTE_END_ITERATION = 30
# Run t14's two repair passes left two correlator intake nets at antenna
# ratios of 485 and 254 against 200, which the router's own check after the
# second pass found too; further passes run only while a net is left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4

# ============================================================================
# ECO repair
# ============================================================================

# One round, and the second round only measures. Run t16
# ended at sign-off with an SRAM input at 0.689 ns against 0.595, two nets
# over 300 fF and single gates of 1.2 ns on wires across the band, which
# the repair at global route had read under their limits, and with shift
# hold misses that the functional constraints do not time.
export ECO_ROUNDS = 1
# Every signal wire is removed and the top is routed again. The
# incremental round of eco_repair.tcl, which routes again only the nets
# that it changes, made things worse on trial t25e: the global router took
# the changed nets round the band's congestion (partition output
# rd_data[27] went from 767 to 4,326 um of wire), and the round that
# followed read -4.348 ns at slow with 112 slew and load misses, against
# -1.004 ns before the repair.
export ECO_INCREMENTAL = 0
# Only the SRAM pins that the extraction finds over a limit get a buffer
export ECO_PIN_BUFFER_ALL = 0
export ECO_SHIFT_HOLD = 1
export ECO_PARTITION_DIODES = 1
# 150 um of wire is about 30 fF; t16's worst nets reached 500 um and more
export ECO_DRIVER_DISTANCE = 150
export ECO_REPEAT_DISTANCE = 700
# The route stage needed four antenna passes on t16 (257, 22, 5 and 2
# nets), and its diodes stay in the design, yet the ECO's new route of
# t16 found 99 nets over. Its antenna repair keeps the global route's
# overflow (eco_repair.tcl), since without that the detailed route after
# it stopped with DRT-0352 (runs t7e and t16e).
export ECO_ANTENNA_PASSES = 2
# A driver that the last step of the ECO stage finds over its load or slew
# limit (eco_electrical_top.tcl) gets a drive that covers the excess and this
# many percent more, since its net is routed again after the reading
export ECO_ELECTRICAL_MARGIN = 25

# ============================================================================
# Final database
# ============================================================================

# Kept cells that the tree builder cloned get their supply pins
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/../finish/final_supply_top.tcl
