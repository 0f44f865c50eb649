# ----------------------------------------------------------------------------
# group_pdn.tcl  Power grid of the partition
# ----------------------------------------------------------------------------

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

# TopMetal1 stripes are the supply pins of the partition
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are upright Metal4 pins, crossed here by Metal5 straps
# that the TopMetal1 stripes then reach.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -grid_over_pg_pins -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 12.00 -offset 3.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
