# ----------------------------------------------------------------------------
# write_views.tcl  Abstract and timing view of the partition
# ----------------------------------------------------------------------------

# The view is written from the project's constraints without the input
# driving cell, because write_timing_model adds that cell's delay into every
# arc from a clock or data port. One corner is loaded a session, so that
# each view gets its own corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::clock_tree_built 1
set ::without_driver 1
read_sdc $::env(MDS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# Each corner's library gets its own name, because the top reads both
# corners in one session and refuses a second library of one name.
set corner  $::env(CORNERS)
set library $::env(DESIGN_NAME)_$corner
write_timing_model -scene $corner -library_name $library $::env(RESULTS_DIR)/$library.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
