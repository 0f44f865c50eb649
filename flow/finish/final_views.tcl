# ----------------------------------------------------------------------------
# final_views.tcl  Hand-off views of the routed level, one corner
# ----------------------------------------------------------------------------

# One corner is loaded a session, so that each timing view gets its own
# corner's clock-to-output. The constraints leave out the input driving
# cell, which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::without_driver 1

# The shift view takes sign-off's shift mode, and the parasitics that the
# functional session of its corner wrote
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set corner $::env(CORNERS)
if {$mode eq "shift"} {
  set ::SIGNOFF_MODE shift
  read_sdc $::env(MDS_SDC)
  read_sdc [file join [file dirname $::env(MDS_SDC)] mds_shift.sdc]
  set library $::env(DESIGN_NAME)_shift_$corner
} else {
  read_sdc $::env(MDS_SDC)
  set library $::env(DESIGN_NAME)_$corner
}
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Capacitance scaled for the corner as sign-off scales the kit's nominal rules
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  write_spef $::env(RESULTS_DIR)/6_final_nominal_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_final_nominal_$corner.spef \
    > $::env(RESULTS_DIR)/6_final_$corner.spef
}
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $library $::env(RESULTS_DIR)/$library.lib
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
