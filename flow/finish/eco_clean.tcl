# ----------------------------------------------------------------------------
# eco_clean.tcl  Last routing and antenna fixes after the ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Nets in the last route's violations
# The ECO's detailed route on run t21 ended with three Metal5 shorts between
# one net and a VSS stripe over a log SRAM. Those nets lose their wires and
# are routed again, while every other wire stays as it is.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set names {}
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VSS VDD} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $in
}
puts "nets routed again: [llength $names]"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $drc_report not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route
source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ECO_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_clean_congestion.rpt \
  {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
if {[llength $names] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_clean_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_clean.log -or_seed 1 -verbose 1
}

# Antenna passes
set antenna_args {}
if {[lsearch -exact $::env(ECO_GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  lappend antenna_args -allow_congestion
}
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas {*}$antenna_args
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_clean_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_clean.log -or_seed 1 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_clean_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
