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
# partitions, past their event pins. The log SRAMs take the two ends of
# the strip (west half of partition 0, east half of partition 3), and the
# region SRAMs flank the merger a partition half from the centre (west
# half of partition 1, east half of partition 2), where fewer wires cross
# than at the centre.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set keepout  $::env(MACRO_KEEPOUT)
set site     [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {sram group side} [list $log_low 0 west $region_a 1 west $region_b 2 east $log_high 3 east] {
  set partition [[$block findInst u_group$group] getBBox]
  set master    [[$block findInst $sram] getMaster]
  set width     [expr {[$master getWidth] / double($dbu)}]
  set height    [expr {[$master getHeight] / double($dbu)}]
  if {$side eq "west"} {
    set x [expr {[$partition xMin] / double($dbu)}]
  } else {
    # Rounded down to the site, so that the snap keeps it inside the core
    set x [expr {floor(([$partition xMax] - [$master getWidth]) / double($site)) * $site / double($dbu)}]
  }
  set y [expr {$core_top - $keepout - $height}]
  place_macro -macro_name $sram -location [list $x $y] -orientation R0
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
