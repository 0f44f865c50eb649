# ----------------------------------------------------------------------------
# top_post_cts.tcl  Top's steps after the clock tree
# ----------------------------------------------------------------------------

# top_clock_trunk.tcl clones each clock gate once for every leaf that holds
# its registers, and connects every clone's enable to the gate's enable
# net. Those nets then run along the band to gates up to 3.4 mm apart with
# no buffer, since repair_design ran before the cloning and the timing
# repair after the tree does not rebuffer. On run t11 after the tree, the
# merger's region_load net loaded a nand2_2 with 0.82 pF (3.9 ns slew,
# setup -2.75 ns), and on t10's routed top the head gates' enables were
# its five slew misses (up to 4.73 ns). The design is repaired here against
# the placement estimates, with the margins of the later stages, before
# the timing repair in post_cts.tcl.
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_POST_CTS_SLEW_MARGIN) -cap_margin $::env(TOP_POST_CTS_CAP_MARGIN)

source $::env(FLOW_SCRIPTS)/post_cts.tcl
