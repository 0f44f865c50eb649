# ----------------------------------------------------------------------------
# stage_figures.tcl  Timing, size and density of one stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
if {![string match 1_* $::env(STAGE_DB)]} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(STAGE_FIGURES) w]

# ============================================================================
# Timing at each corner
# ============================================================================

foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  set tns   [sta::total_negative_slack -max -scene $corner]
  puts $out [format "%-28s %10.3f" "wns_${corner}_ns"  [expr {min(0.0, $setup)}]]
  puts $out [format "%-28s %10.3f" "setup_${corner}_ns" $setup]
  puts $out [format "%-28s %10.3f" "tns_${corner}_ns"  $tns]
  puts $out [format "%-28s %10.3f" "hold_${corner}_ns" $hold]
}

# ============================================================================
# Cells and area
# ============================================================================

# Fill, decap, taps and other physical-only cells are not counted
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} { incr buffers }
}

# Channels between hardened partitions count as macro area
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mds_group"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box getDY]
}]]
set channel_area 0.0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [expr {([lindex $east 0] - [lindex $west 1]) / double($dbu)}]
  set channel_area [expr {$channel_area + $gap * [lindex $west 2] / double($dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area - $channel_area)}]

puts $out [format "%-28s %10d"   cells          $cells]
puts $out [format "%-28s %10d"   buffers        $buffers]
puts $out [format "%-28s %10.0f" cell_area_um2  $cell_area]
puts $out [format "%-28s %10.0f" macro_area_um2 $macro_area]
puts $out [format "%-28s %10.0f" channel_area_um2 $channel_area]
puts $out [format "%-28s %10.0f" core_area_um2  $core_area]
puts $out [format "%-28s %10.1f" utilization_pct $utilization]
close $out

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin net fanout} -digits 3 > $::env(STAGE_PATHS)
