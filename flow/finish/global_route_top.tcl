# ----------------------------------------------------------------------------
# global_route_top.tcl  Global route of the top, repaired against its wires
# ----------------------------------------------------------------------------

# The stock step routes the nets that its repair changed with
# global_route -end_incremental, which stops on any overflow (GRT-0116)
# even where the first route was allowed to keep it. The top's band
# overflows, so its step is this one.
#
# Run t6 repaired only against placement parasitics. Its slow-corner setup
# went from -1.35 ns after placement to -2.45 ns at global route and
# -3.39 ns at sign-off, with 325 slew misses: drivers sized for the
# placement's straight wires drove routes that go round the SRAMs and the
# crowded centre (a buf_1 on 187 fF at a 1.18 ns slew, an inv_1 on 345 fF
# at 2.16 ns). Here the design is therefore repaired once against the
# global route's parasitics, legalized, and routed again from the start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Open the row under the partitions
# Its blockages keep placement out of the row, but repair puts buffers on
# long wires where the global route runs, and some of those routes run
# along the row under a partition. With the row blocked, the legalizer
# found no site for 32 such buffers within its reach in a trial of the
# merger and correlator changes (DPL-0036, the buffers at y 3.78 um under
# partitions 0 and 1), and with the row open the same trial legalized and
# routed.
set block [ord::get_db_block]
set partition_bottom [[[$block findInst u_group0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $partition_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}

# Gcells without capacity that carry a net. Over an SRAM, Metal2 to Metal4
# belong to the macro and Metal5 to the grid's straps and their vias, so a
# gcell that straddles an SRAM's edge has no track at all. The router puts
# nets there only where it keeps overflow, and the detailed route then
# shorts them to the supply and runs for hours on one thread: every net
# that t25b's, t26's and t27's routes left unfinished was one of these.
proc zero_capacity_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set gcells 0
  set nets {}
  foreach item [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {capacity:0 usage:} $item]} continue
    incr gcells
    foreach {- net} [regexp -all -inline {net:(\S+)} $item] {
      if {$net ni $nets} { lappend nets $net }
    }
  }
  utl::info FLW 991 "$gcells gcells without capacity carry [llength $nets] nets [lrange $nets 0 9]"
  return $gcells
}

proc route_globally {stem} {
  file delete -force $::env(REPORTS_DIR)/$stem.rpt
  global_route -congestion_report_file $::env(REPORTS_DIR)/$stem.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  if {[file exists $::env(REPORTS_DIR)/$stem.rpt]} {
    zero_capacity_nets $::env(REPORTS_DIR)/$stem.rpt
  } else {
    utl::info FLW 991 "0 gcells without capacity carry 0 nets (no overflow, no congestion report)"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    utl::info FLW 990 [format "%s %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $stem $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

pin_access
route_globally congestion_first

if {$::env(TOP_GRT_REPAIR)} {
  # Functional mode holds scan_mode low, which makes the shift-only
  # selects constant, and repair then leaves their nets alone: in t6 one
  # such net drove 36 regional clears at a 12.98 ns slew. The select is
  # freed for repair_design, as in the ECO's fanout split.
  unset_case_analysis [get_ports scan_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing_helper -setup
  repair_timing_helper -hold

  # SRAM inputs driven from afar get a buffer beside the pin. The global
  # route's estimate put them under their slew limit, while sign-off's
  # extraction of run t14 found region_a's A_DIN[43] at 0.816 ns against
  # 0.595, driven by a buf_16 1.33 mm away, and two more pins over 1 mm
  # away at 0.52 ns.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mds_group"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set driver ""
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      if {$distance < $::env(TOP_SRAM_PIN_DISTANCE)} continue
      set buffer sram_pin_buffer_$far_pins
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$iterm getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr far_pins
    }
  }
  utl::info FLW 981 "$far_pins SRAM inputs driven from $::env(TOP_SRAM_PIN_DISTANCE) um or more buffered at the pin"
  detailed_placement
  check_placement -verbose
  # The cells that repair added or moved change the nets' pins, so the
  # whole design is routed again rather than incrementally
  pin_access
  route_globally congestion
}

report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
