# ----------------------------------------------------------------------------
# post_cts.tcl  Tree roots placed and timing repaired
# ----------------------------------------------------------------------------

# ============================================================================
# Tree roots beside the delay line
# ============================================================================

# The tree builder puts the first buffers of the grp_clk tree at the centre
# of their sinks, about 400 um from the delay line, and the last delay cell
# then drives that wire at a 0.6 ns slew, 0.4 ns slower than its neighbour.
# The buffers are moved beside it, so that every cell of the line sees the
# same load and the wire is driven by the buffers instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
  set line_end [$inst findITerm X]
  set roots [lmap load [[$line_end getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set root [$load getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
    set root
  }]
  if {[llength $roots] == 0} continue
  lassign [$inst getLocation] x y
  foreach root $roots {
    $root setLocation $x $y
    $root setPlacementStatus PLACED
  }
  utl::info FLW 960 "[llength $roots] tree roots moved beside [$inst getName]"
}
detailed_placement

# ============================================================================
# Repair against the built tree
# ============================================================================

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
