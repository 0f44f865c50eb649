# ----------------------------------------------------------------------------
# group_pins.tcl  Pin placement of the partition
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pitch 2.88

# ============================================================================
# South edge: samples under their detectors
# ============================================================================

# Track t takes bits 6t to 6t+5 and its detector stands over quarter t
for {set track 0} {$track < 4} {incr track} {
  set centre [expr {($track + 0.5) * $width / 4}]
  set names {}
  for {set bit [expr {6 * $track}]} {$bit < 6 * $track + 6} {incr bit} {
    lappend names "samp_data\[$bit\]"
  }
  place_pin_row $names south [expr {$centre - 2.5 * $pitch}] $pitch
}
place_pin_row {samp_valid grp_clk} south [expr {$width / 2 - $pitch / 2}] $pitch

# ============================================================================
# North edge: everything else, east of the SRAM pair
# ============================================================================

set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}

set north [ports_matching {
  rst_n core_clk scan_clk scan_mode scan_en scan_in* scan_out*
  stop_req grp_reset_req stop_ack group_ready stop_done cfg_threshold* cfg_min_len*
  evt_ready evt_valid evt_data* rd_req rd_ack rd_addr* rd_data*
}]
set west  [expr {$sram_east + $::env(MACRO_KEEPOUT) + 20}]
set span  [expr {$width - 20 - $west}]
set start [expr {$west + ($span - ([llength $north] - 1) * $pitch) / 2}]
place_pin_row $north north $start $pitch

check_every_pin_placed
