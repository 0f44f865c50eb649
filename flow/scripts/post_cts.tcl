# ----------------------------------------------------------------------------
# post_cts.tcl  Tree roots placed and timing repaired
# ----------------------------------------------------------------------------

# ============================================================================
# Delay lines kept again
# ============================================================================

foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"] {
  set_dont_touch $cell
}

# ============================================================================
# Tree roots beside their drivers
# ============================================================================

# The tree builder puts the first buffers below the delay line and below
# each clock gate at the centre of their sinks. Where an SRAM stands
# between a driver and such a buffer, the router takes the wire round the
# SRAM. The last delay cell then drove 400 um at a 0.6 ns slew, and the
# summarizer gate south of the lower SRAM 0.21 pF at a 1.3 ns slew at
# global route. Those buffers are placed beside their driver, so that the
# buffer drives the long wire. Other gates keep their buffers, because
# moving all of them put the gated branches 0.7 ns ahead of the free one.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach driver [$block getInsts] {
  set master [[$driver getMaster] getName]
  if {$master eq "sg13g2_dlygate4sd3_1"} {
    set output [$driver findITerm X]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set output [$driver findITerm GCLK]
  } else {
    continue
  }
  if {[$output getNet] eq "NULL"} continue
  set roots [lmap load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set root [$load getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
    set root
  }]
  lassign [$driver getLocation] x y
  set moved 0
  foreach root $roots {
    lassign [$root getLocation] root_x root_y
    set crossed 0
    foreach sram $srams {
      if {min($x, $root_x) < [$sram xMax] && max($x, $root_x) > [$sram xMin] &&
          min($y, $root_y) < [$sram yMax] && max($y, $root_y) > [$sram yMin]} {
        set crossed 1
      }
    }
    if {!$crossed} continue
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    incr moved
  }
  if {$moved > 0} {
    utl::info FLW 960 "$moved tree roots moved beside [$driver getName]"
  }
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

# The partition's padded grp_clk branches are trimmed on the built tree
# ahead of the repair, so that hold is repaired against the final tree.
if {$::env(DESIGN_NAME) eq "mds_group"} {
  source $::env(FLOW_SCRIPTS)/group_clock_trim.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
