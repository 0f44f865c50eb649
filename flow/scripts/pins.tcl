# ----------------------------------------------------------------------------
# pins.tcl  Pin placement procedures shared by both levels
# ----------------------------------------------------------------------------

# Port names matching the patterns, in the order of the patterns
proc ports_matching {patterns} {
  set all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $all] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# One pin on an edge, on the nearest routing track
proc place_pin_at {name edge position} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 940 "no port $name"
  }

  # Upright pins on Metal4 at 0.48 um, level ones on Metal3 at 0.42 um
  switch $edge {
    north { set layer Metal4; set x [expr {round($position / 0.48) * 0.48}]; set y $height }
    south { set layer Metal4; set x [expr {round($position / 0.48) * 0.48}]; set y 0.0 }
    east  { set layer Metal3; set y [expr {round($position / 0.42) * 0.42}]; set x $width }
    west  { set layer Metal3; set y [expr {round($position / 0.42) * 0.42}]; set x 0.0 }
  }
  set size [expr {$edge in {north south} ? {0.20 1.00} : {1.00 0.20}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
}

# A row of pins from a start position at a fixed pitch
proc place_pin_row {names edge start pitch} {
  set position $start
  foreach name $names {
    place_pin_at $name $edge $position
    set position [expr {$position + $pitch}]
  }
}

# No port is left to the pin placer
proc check_every_pin_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} { set placed 1 }
    }
    if {!$placed} { lappend loose [$bterm getName] }
  }
  if {[llength $loose]} {
    utl::error FLW 941 "ports without a place in the plan: $loose"
  }
}
