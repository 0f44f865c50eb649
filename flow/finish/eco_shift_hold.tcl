# ----------------------------------------------------------------------------
# eco_shift_hold.tcl  Hold misses of the shift mode on the routed database
# ----------------------------------------------------------------------------

# The flow times the functional mode only, with the shift enable left free,
# and its constraints give the scan inputs and outputs no hold check. Run
# t16 missed shift hold at sign-off from scan_in[16] to the correlator's
# first scan flop (-0.325 ns) and at four ring outputs (-0.037 ns). This
# session times the routed database in sign-off's shift mode, with the
# extraction scaled for each corner as sign-off scales it, and writes each
# endpoint under the ECO's hold target with its worst slack for
# eco_repair.tcl, which puts delay cells in front of it in round 0.
#
# One corner is loaded a session, as sign-off times them. With both in one
# session, t16e's round 0 did not list scan_in[17]'s first flop under the
# 0.1 ns target, where sign-off had read t16 at -0.053 ns at the fast
# corner, and t16e still missed it by 0.031 ns.
# The flow's read_liberty.tcl unsets a variable named corner, hence this name
set shift_corner $::env(CORNERS)
set found_file $::env(REPORTS_DIR)/5_4_eco_shift_hold_$shift_corner.txt
set found [open $found_file w]
if {!$::env(ECO_SHIFT_HOLD) || $::env(ECO_ROUNDS) == 0 || $::env(ECO_FIRST_ROUND) > 0} {
  close $found
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_drt.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(MDS_SDC)
read_sdc [file join [file dirname $::env(MDS_SDC)] mds_shift.sdc]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stem $::env(RESULTS_DIR)/5_4_eco_shift_$shift_corner
write_spef ${stem}_nominal.spef
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $shift_corner]
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" ${stem}_nominal.spef > $stem.spef
read_spef -corner $shift_corner $stem.spef

# The ECO's hold target
set hold_target 0.1
set misses [dict create]
set paths [find_timing_paths -path_delay min -group_path_count 5000 \
             -endpoint_path_count 1 -slack_max [expr {$hold_target * 1e-9}]]
foreach path $paths {
  set name [get_full_name [$path pin]]
  set hold [expr {[$path slack] * 1e9}]
  if {![dict exists $misses $name] || $hold < [dict get $misses $name]} {
    dict set misses $name $hold
  }
}
dict for {name hold} $misses {
  puts $found [format "%s %.4f" $name $hold]
}
close $found
utl::info FLW 985 "[dict size $misses] endpoints under a hold slack of $hold_target ns in shift at $shift_corner"
