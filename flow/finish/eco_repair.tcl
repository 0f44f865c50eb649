# ----------------------------------------------------------------------------
# eco_repair.tcl  Setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out   [open $::env(REPORTS_DIR)/5_4_eco_figures.txt w]
define_process_corner -ext_model_index 0 rcx

# ============================================================================
# Rounds of repair and routing
# ============================================================================

# Each round times the routed block with extracted parasitics, repairs it
# and routes it again. The SRAM inputs need about 1 ns of hold at the slow
# corner, and the placement and global route estimates put their nets at
# three times the extracted delay, so their hold misses show only here.
set delay_cell  sg13g2_dlygate4sd3_1
set delay_ns    0.5
set hold_target 0.1

for {set round 0} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set worst_hold 1.0
  set worst_setup 1.0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $out [format "round %d %-6s setup %8.3f  tns %10.3f  hold %8.3f" $round $corner \
      $setup [sta::total_negative_slack -max -scene $corner] $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
  flush $out
  if {$worst_setup >= 0.0 && $worst_hold >= 0.0} break
  if {$round == 3} break

  repair_timing_helper -setup
  repair_timing_helper -hold

  # repair_timing leaves hold misses (RSZ-0064) at SRAM inputs and at scan
  # inputs where the capturing branch of the tree arrives late. Each gets
  # enough delay cells in front of its pin, where setup has room for them.
  set inserted 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold >= $hold_target} continue
    set count [expr {int(ceil(($hold_target - $hold) / $delay_ns))}]
    if {[get_property $pin slack_max] < $count * 0.7 + 0.3} {
      utl::warn FLW 971 "no setup room for $count delay cells at [get_full_name $pin]"
      continue
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      set name hold_delay_${round}_$inserted
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr inserted
    }
  }
  utl::info FLW 972 "round $round: $inserted delay cells"
  detailed_placement
  check_placement -verbose

  # A detailed route of the changed nets alone, in a new session on the
  # routed database, routed every net again over the old wires (145,000
  # violations after the first pass). Every signal wire is therefore
  # removed and the block is routed again from a new global route.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
    -congestion_iterations 30 -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -or_seed 1 -verbose 1
}
close $out

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
