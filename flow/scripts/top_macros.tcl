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
# SRAMs over the partitions' west halves
# ============================================================================

proc instances_of {master_name} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    $inst getName
  }]
}

# Log SRAMs over partitions 0 and 3, region SRAMs over 1 and 2, nearest the
# merger at the centre
lassign [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] log_low log_high
lassign [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] region_a region_b
set over [dict create 0 $log_low 1 $region_a 2 $region_b 3 $log_high]

# Mirrored, so that their pins face the logic strip along the north edge
dict for {group sram} $over {
  set partition [[$block findInst u_group$group] getBBox]
  set x [expr {[$partition xMin] / double($dbu)}]
  set y [expr {[$partition yMax] / double($dbu) + 2 * $::env(MACRO_KEEPOUT)}]
  place_macro -macro_name $sram -location [list $x $y] -orientation MX
}
