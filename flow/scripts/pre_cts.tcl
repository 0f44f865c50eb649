# ----------------------------------------------------------------------------
# pre_cts.tcl  Delay lines released for the tree builder
# ----------------------------------------------------------------------------

# The read side's shift delay line hangs on the scan_clk net beside the
# scan clock muxes, and the tree builder stops (ODB-0370) when it cannot
# move a kept cell's input onto its buffers. The delay cells are released
# for the tree and kept again in post_cts.tcl.
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"] {
  unset_dont_touch $cell
}
