# ----------------------------------------------------------------------------
# keep_delay_line.tcl  Delay line of the group clock kept
# ----------------------------------------------------------------------------

# The floorplan step strips every buffer that synthesis left, and the delay
# cells are buffers to it. They set the grp_clk insertion delay, so they are
# marked dont-touch before that.
set delay_cells [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"]
foreach cell $delay_cells {
  set_dont_touch $cell
}
utl::info FLW 950 "[llength $delay_cells] delay line cells kept"
