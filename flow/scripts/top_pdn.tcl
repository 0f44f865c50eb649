# ----------------------------------------------------------------------------
# top_pdn.tcl  Power grid of the scanner top
# ----------------------------------------------------------------------------

# ============================================================================
# Rows under the top SRAMs
# ============================================================================

# The tap step's row cut left 15 to 17 rows whole under each top SRAM, which
# stand flush with the core's top, and the grid's Metal1 rails then crossed
# the SRAMs' own Metal1 (run t6: 33,092 and 24,378 faults at their edges in
# LVS). Each such row is cut here, before the grid, at the SRAM and its
# keep-out.
set block  [ord::get_db_block]
set margin [expr {int($::env(MACRO_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set cut    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mds_group"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [$box yMin] - $margin || [$bounds yMin] >= [$box yMax] + $margin} continue
    if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set name   [$row getName]
    set site   [$row getSite]
    set width  [$site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end    [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
    }
    set east_x [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $width)) * $width}]
    set east_sites [expr {($end - $east_x) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
    }
    incr cut
  }
}
utl::info FLW 942 "$cut rows cut under the top SRAMs"

# ============================================================================
# Row under the partitions
# ============================================================================

# The core's lowest row, under the partitions, is laid after the grid
# (top_south_row.tcl), since the grid's TopMetal1 can reach no rail there
# and the grid generator stops on it (PDN-0179). The pieces that the row
# cut left of it in the channels go too.
set south_pieces 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [[$block getCoreArea] yMin]} {
    odb::dbRow_destroy $row
    incr south_pieces
  }
}
utl::info FLW 944 "$south_pieces row pieces at the core's south edge removed"

# ============================================================================
# Rows in the channels
# ============================================================================

# The tap step removes the rows beside the partitions, and the core grid's
# TopMetal1 stripes run only over rows. Without stripes in the channels the
# band's grid meets the grid over the partitions only inside them, and the
# connectivity check fails once the partitions stand flush with the core's
# edges. The channels get their rows back under a hard placement blockage,
# so that they carry stripes and rails but no cells.
set rows  [$block getRows]
set site  [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_y [[$block getCoreArea] yMin]

set first_row [lindex $rows 0]
set first_step [expr {([lindex [$first_row getOrigin] 1] - $core_y) / $row_height}]
set first_orient [$first_row getOrient]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]

set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mds_group"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x0 [expr {int(ceil(double([lindex $west 2]) / $site_width)) * $site_width}]
  set sites [expr {([lindex $east 0] - $x0) / $site_width}]
  set y_low  [expr {max([lindex $west 1], [lindex $east 1])}]
  set y_high [expr {min([lindex $west 3], [lindex $east 3])}]
  # Up to the band's first row, so that the channel's stripes join the band's
  set band_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < $y_high} continue
    set y
  }]]
  # From the row that holds the partitions' south edge, so that the
  # channel's rails meet the south row's (top_south_row.tcl)
  set step [expr {int(floor(double($y_low - $core_y) / $row_height))}]
  set first_y [expr {$core_y + $step * $row_height}]
  while {$core_y + ($step + 1) * $row_height <= $band_row} {
    set orient [expr {($step - $first_step) % 2 == 0 ? $first_orient : $other_orient}]
    odb::dbRow_create $block channel_row_${channel}_$step $site $x0 \
      [expr {$core_y + $step * $row_height}] $orient HORIZONTAL $sites $site_width
    incr step
  }
  odb::dbBlockage_create $block $x0 $first_y [expr {$x0 + $sites * $site_width}] $y_high
  incr channel
}
utl::info FLW 941 "rows and placement blockages in $channel channels"

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect passes over dont-touch cells, so the delay line is released
# for the connection and kept again after it.
set kept_cells [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"]
foreach cell $kept_cells {
  unset_dont_touch $cell
}
global_connect
foreach cell $kept_cells {
  set_dont_touch $cell
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# TopMetal2 straps over the whole block are the supply pins of the top
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are upright Metal4 pins, crossed here by Metal5 straps
# that the TopMetal1 stripes then reach. The band's signals run on the
# same Metal5 over the SRAMs, so the straps stand 24 um apart, five or six
# pairs to an SRAM, which leaves 20 um more of Metal5 to the band than at
# 12 um. The top's drop was 0.25 % with 12 um (run t21p).
define_pdn_grid -name sram_grid -macro \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_pg_pins -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 24.00 -offset 3.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ============================================================================
# Partition grid
# ============================================================================

# The partitions bring their own grid up to TopMetal1 pins, so the top
# straps join them by vias alone.
define_pdn_grid -name partition_grid -macro -cells mds_group \
  -grid_over_boundary -voltage_domains CORE

add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
