# ----------------------------------------------------------------------------
# macro_keepout.tcl  Row cuts around the macros
# ----------------------------------------------------------------------------

# No cell row within the keep-out of a macro, so its pin edge keeps room for
# the router and no cell sits in its shadow.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)

# ============================================================================
# Plain channels beside the partitions
# ============================================================================

# At the top, the strips west and east of the partitions, full height, and
# the channels between them hold no cells. Their rows are removed, because
# their rails would reach no grid strap there.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mds_group"} continue
  $inst getBBox
}]
if {[llength $partitions]} {
  set margin [expr {int($::env(MACRO_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  set south [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
  set north [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
  set west  [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
  set east  [tcl::mathfunc::max {*}[lmap box $partitions { $box xMax }]]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set beside [expr {[$box yMin] >= $south - $margin && [$box yMax] <= $north + $margin}]
    set outside [expr {[$box xMax] <= $west + $margin || [$box xMin] >= $east - $margin}]
    if {$beside || $outside} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 940 "$removed row pieces beside the partitions removed"
}
