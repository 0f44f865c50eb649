# ----------------------------------------------------------------------------
# top_macros.tcl  Partitions and top SRAMs of the scanner
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Partitions in a row
# ============================================================================

set group 0
foreach x $::env(PARTITION_X) {
  place_macro -macro_name u_group$group -location [list $x $::env(PARTITION_Y)] -orientation R0
  incr group
}

# ============================================================================
# SRAMs over the partitions
# ============================================================================

proc sram_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no SRAM matches $pattern"
}

set log_low  [sram_of */u_log_low/*]
set log_high [sram_of */u_log_high/*]
set region_a [sram_of */u_region_a/*]
set region_b [sram_of */u_region_b/*]

# Every top SRAM stands against the north edge with its pins facing south,
# so that the band keeps one straight run of logic and wires along the
# partitions, past their event pins. The region SRAMs flank the merger a
# partition half from the centre (west half of partition 1, east half of
# partition 2), where fewer wires cross than at the centre. The high log
# SRAM stands 40 um east of region B, next to the ring node. The low one
# stands at the core's west edge, over partition 0's west half: 40 um west
# of region A it covered partition 0's north pins, and t22's global route
# overflowed 2,282 times and its detailed route kept every violation in
# the 184 um of band left between them (x 900 to 1300 um). At both ends
# (run f7) the log nets crossed every cut and global route left 3,100
# overflowing tracks, against 732 beside the region SRAMs (run f8).
set spacing $::env(TOP_SRAM_SPACING)

proc place_sram {sram x} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  set master [[$block findInst $sram] getMaster]
  set x [expr {floor($x * $dbu / double($site)) * $site / double($dbu)}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - [$master getHeight] / double($dbu)}]
  place_macro -macro_name $sram -location [list $x $y] -orientation R0
  return [[$block findInst $sram] getBBox]
}

proc width_of {sram} {
  set block [ord::get_db_block]
  expr {[[[$block findInst $sram] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}
}

# The row cut around a macro left whole rows under these SRAMs, which stand
# flush with the core's top (run f8: 24 rows through the log SRAMs' keep-out,
# run f7: cells in the sliver row above them). A hard blockage over each
# SRAM and its keep-out holds cells out.
proc block_sram {box} {
  set margin [expr {int($::env(MACRO_KEEPOUT) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set west_edge [expr {[[[$block findInst u_group1] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_group2] getBBox] xMax] / double($dbu)}]
set box_a [place_sram $region_a $west_edge]
set box_b [place_sram $region_b [expr {$east_edge - [width_of $region_b]}]]
set box_low  [place_sram $log_low  [expr {[[$block getCoreArea] xMin] / double($dbu)}]]
set box_high [place_sram $log_high [expr {[$box_b xMax] / double($dbu) + $spacing}]]
foreach box [list $box_a $box_b $box_low $box_high] {
  block_sram $box
}

# ============================================================================
# Tie cells released
# ============================================================================

# The floorplan step puts each tie cell beside its load while the SRAMs
# still stand at the origin, which is now under partition 0 where no rail
# runs, and the grid's connectivity check fails on them (PSM-0069). They
# are left to global placement instead.
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus NONE
  incr released
}
utl::info FLW 951 "$released placed cells released for global placement"
