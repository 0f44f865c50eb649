# ----------------------------------------------------------------------------
# mds_shift.sdc  Data pin checks of scan flops in shift
# ----------------------------------------------------------------------------

# In shift the scan enable selects the scan input of every scan flop, and
# the kit's scan flop carries no condition on its data pin checks. Those
# checks are disabled in this mode only, because the functional paths that
# cross from one clock tree to another would otherwise read as hold misses
# of the size of the difference between the trees.
set_disable_timing -from CLK -to D \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"]
