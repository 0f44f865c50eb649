# ----------------------------------------------------------------------------
# wire_capacitance.tcl  Estimated against extracted wire capacitance per net
# ----------------------------------------------------------------------------

# The platform's own table is read, not the calibrated one, since that is
# what the fit measures against
unset -nocomplain ::env(WIRE_CAPACITANCE)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SET_RC)

set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] < 2} continue
  lappend nets [list [$net getName] [$net getSigType]]
}

proc wire_caps {nets} {
  set caps {}
  foreach entry $nets {
    set net [get_nets -quiet [lindex $entry 0]]
    if {$net eq ""} {
      error "net [lindex $entry 0] not found in the timing graph"
    }
    lappend caps [$net wire_capacitance [sta::cmd_scene] max]
  }
  return $caps
}

estimate_parasitics -placement
set estimated [wire_caps $nets]
read_spef $::env(SPEF)
set extracted [wire_caps $nets]

set table [open $::env(TABLE) w]
puts $table "net\ttype\testimated_pf\textracted_pf"
foreach entry $nets estimate $estimated extract $extracted {
  puts $table "[lindex $entry 0]\t[lindex $entry 1]\t$estimate\t$extract"
}
close $table
write_def $::env(DEF)
