# ----------------------------------------------------------------------------
# checks.tcl  Flow checks that stop a run
# ----------------------------------------------------------------------------

# Macros inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 901 "illegal macros: [join $faults {; }]"
  }
  utl::info FLW 902 "[llength $macros] macros legal"
}

# Every supply pin on its own net
proc check_supply_pins {} {
  set faults 0
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
        incr faults
        if {[llength $first] < 5} { lappend first "[$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$faults} {
    utl::error FLW 903 "$faults supply pins not on their net, first: $first"
  }
  utl::info FLW 904 "every supply pin connected"
}

# The grid reaches every supply pin from the block pins
proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Constraints that match nothing, and endpoints without constraint.
# Reading the SDC again in the stage that writes no SDC leaves the saved
# constraints as they were.
proc check_timing_setup {} {
  utl::redirectStringBegin
  read_sdc $::env(MDS_SDC)
  set messages [utl::redirectStringEnd]
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  if {[llength $warnings]} {
    utl::error FLW 905 "SDC read with [llength $warnings] warnings:\n[join $warnings \n]"
  }

  utl::redirectStringBegin
  check_setup -verbose
  set problems [string trim [utl::redirectStringEnd]]
  if {$problems ne ""} {
    utl::error FLW 906 "timing setup incomplete:\n$problems"
  }
  utl::info FLW 907 "every constraint matches, every endpoint constrained"
}
