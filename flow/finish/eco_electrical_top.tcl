# ----------------------------------------------------------------------------
# eco_electrical_top.tcl  Drivers over their load or slew limit after the ECO
# ----------------------------------------------------------------------------

# The last step of the top's ECO stage, after eco_clean.tcl. The ECO's
# measuring round repairs nothing, and eco_clean.tcl routes nets again and
# adds diodes after it, so a net can leave the ECO over its load, slew or
# fanout limit, which sign-off reads from its own extraction and netlist.
# A diode's pin is a load, so the antenna passes of the ECO's routes can
# take a driver over its fanout limit of 8.
#
# This step extracts the routed top in a session of its own
# (eco_extract.tcl), scales the extraction for each corner as sign-off does
# (eco_repair.tcl), and reads the load and slew limits of every pin. Each
# standard-cell driver over a limit becomes the smallest stronger cell of
# its family whose drive covers the excess with a margin of
# ECO_ELECTRICAL_MARGIN; a driver with no stronger twin gets a buf_4 beside
# it that drives the net. A driver over its fanout limit keeps its clock
# loads and its most critical loads, and a buf_4 among the others takes
# them over, each gate with the diodes nearest to it, the loads with the
# most setup slack first. Only those cells move when the placement is
# legalized, their nets lose their wires, and the top is routed again
# around the kept wires, with the antenna passes of eco_clean.tcl. With no
# pin over a limit, the database is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_file [open $::env(REPORTS_DIR)/5_6_electrical.txt w]

# ============================================================================
# Extraction, scaled for each corner
# ============================================================================

# Extraction rewrites the wires of the database that it reads (see
# eco_extract.tcl), so it runs in a session of its own
set eco_dir [file dirname [file normalize [info script]]]
# Sign-off scales the nominal extraction's capacitance by these factors
set capacitance_scale [dict create slow 1.12 fast 0.88 typ 1.0]
proc read_extraction {db stem} {
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $stem.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_dir/eco_extract.tcl > $::env(LOG_DIR)/[file tail $stem]_extract.log 2>@1
  foreach corner $::env(CORNERS) {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::capacitance_scale $corner] PF/" \
      $stem.spef > ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
read_extraction 5_2_route.odb $::env(RESULTS_DIR)/5_6_electrical

# ============================================================================
# Pins over a limit
# ============================================================================

# Each line of the report names a pin, its limit, its value and the slack.
# The driver of a net whose load pin is over its slew limit is the one to
# strengthen. The worst ratio of value to limit is kept for each driver, by
# its database pin. The clock tree's nets are left to the tree (sign-off
# judges their slew apart), and so are nets driven by a macro or a port.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    lassign $line name limit value
    if {![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} {
      utl::error FLW 960 "unread line of the limit report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} {
        utl::warn FLW 961 "port $name is over a limit, left as it is"
        continue
      }
      utl::error FLW 966 "pin $name of the limit report not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      utl::warn FLW 962 "$name is on a clock or supply net, left as it is"
      continue
    }
    # The net's driver, across the module boundaries
    set driver_pin ""
    set connected [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[get_property $other direction] ne "output" || [$other is_top_level_port]} continue
      set driver_pin $other
    }
    $connected finish
    if {$driver_pin eq "" || [[[[sta::sta_to_db_pin $driver_pin] getInst] getMaster] isBlock]} {
      utl::warn FLW 963 "$name is driven by a macro or a port, left as it is"
      continue
    }
    set ratio [expr {$value / $limit}]
    set key [get_full_name $driver_pin]
    if {![dict exists $misses $key] || $ratio > [lindex [dict get $misses $key] 1]} {
      dict set misses $key [list $driver_pin $ratio]
    }
  }
  return $misses
}

# Drivers over their fanout limit, in either mode: functional mode holds
# scan_mode low, which makes the shift-only selects constant (see
# eco_repair.tcl). Each is kept with its limit, by its database pin.
proc fanout_misses {} {
  unset_case_analysis [get_ports scan_mode]
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports scan_mode]
  set misses [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    lassign $line name limit fanout
    if {![string is integer -strict $limit] || ![string is integer -strict $fanout]} {
      utl::error FLW 970 "unread line of the fanout report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} {
        utl::warn FLW 961 "port $name is over a limit, left as it is"
        continue
      }
      utl::error FLW 966 "pin $name of the fanout report not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      utl::warn FLW 962 "$name is on a clock or supply net, left as it is"
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      utl::warn FLW 963 "$name is driven by a macro or a port, left as it is"
      continue
    }
    dict set misses $name [list $pin $limit $fanout]
  }
  return $misses
}

# The stronger cells of a driver's family, weakest first: sg13g2_buf_1 has
# sg13g2_buf_2, _4, _8 and _16, and each has the load limit of its drive
proc stronger_twins {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master all family strength]} {
    return {}
  }
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name all other_strength]} continue
      if {$other_strength <= $strength} continue
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set banned 1 }
      }
      if {!$banned} { lappend twins [list $other_strength $name] }
    }
  }
  return [lmap twin [lsort -integer -index 0 $twins] { lindex $twin 1 }]
}

set misses [electrical_misses]
set fanouts [fanout_misses]
puts $report_file "pins over a load or slew limit, by driver: [dict size $misses]"
puts $report_file "drivers over their fanout limit: [dict size $fanouts]"
if {[dict size $misses] == 0 && [dict size $fanouts] == 0} {
  close $report_file
  utl::info FLW 964 "no driver over a load, slew or fanout limit; the routed top is kept"
  exit
}

# ============================================================================
# Stronger drivers
# ============================================================================

set margin $::env(ECO_ELECTRICAL_MARGIN)
set changed {}
set buffered 0
dict for {name found} $misses {
  lassign $found pin ratio
  set iterm  [sta::sta_to_db_pin $pin]
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  regexp {_([0-9]+)$} $master all strength
  set needed [expr {$ratio * (1.0 + $margin / 100.0)}]
  set chosen ""
  foreach twin [stronger_twins $master] {
    regexp {_([0-9]+)$} $twin all twin_strength
    set chosen $twin
    if {$twin_strength >= $strength * $needed} break
  }
  if {$chosen ne ""} {
    if {![replace_cell [get_cells -of_objects $pin] $chosen]} {
      utl::error FLW 969 "$master of $name could not become $chosen"
    }
    lappend changed [$inst getName]
    puts $report_file [format "%-60s %-22s -> %-22s %.3f of its limit" $name $master $chosen $ratio]
  } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    utl::warn FLW 967 "$name, a $master, has no stronger twin; left as it is"
    puts $report_file [format "%-60s %-22s left, no stronger twin %.3f of its limit" $name $master $ratio]
  } else {
    lassign [$iterm getAvgXY] found x y
    set buffer electrical_buffer_top_$buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr buffered
    puts $report_file [format "%-60s %-22s given %s %.3f of its limit" $name $master $buffer $ratio]
  }
}

# ============================================================================
# Drivers over their fanout limit
# ============================================================================

# Each load that is not a diode forms a group with the diodes nearest to
# it, which guard its gate. The groups with the most setup slack move to a
# new buf_4 at their centre, until the driver's net holds no more than its
# limit, the new buffer's input included; clock pins stay.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set fanout_buffers 0
dict for {name found} $fanouts {
  lassign $found pin limit fanout
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gates {}
  set diodes {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[string match sg13g2_antennanp* [[[$term getInst] getMaster] getName]]} {
      lappend diodes $term
    } else {
      lappend gates $term
    }
  }
  set groups [dict create]
  foreach gate $gates { dict set groups [$gate getName] [list $gate] }
  foreach diode $diodes {
    lassign [pin_location $diode] dx dy
    set nearest ""
    set best 0
    foreach gate $gates {
      lassign [pin_location $gate] gx gy
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$gate getName]
        set best $distance
      }
    }
    if {$nearest ne ""} { dict lappend groups $nearest $diode }
  }
  # Movable groups, the most setup slack first
  set movable {}
  foreach gate $gates {
    if {[[$gate getMTerm] getSigType] eq "CLOCK"} continue
    set slack [get_property [get_pins [$gate getName]] slack_max]
    if {![string is double -strict $slack]} { set slack 1e9 }
    lappend movable [list $slack [$gate getName]]
  }
  set count [expr {[llength $gates] + [llength $diodes] + 1}]
  set moved {}
  set moved_count 0
  set worst_moved ""
  foreach entry [lsort -real -decreasing -index 0 $movable] {
    if {$count <= $limit} break
    lassign $entry slack gate
    set group [dict get $groups $gate]
    if {$moved_count + [llength $group] > $limit} continue
    lappend moved {*}$group
    incr moved_count [llength $group]
    incr count -[llength $group]
    set worst_moved $slack
  }
  if {$count > $limit || [llength $moved] == 0} {
    utl::warn FLW 968 "$name drives $fanout against $limit, and its loads do not split; left as it is"
    puts $report_file [format "%-60s fanout %d of %d, left: its loads do not split" $name $fanout $limit]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach term $moved {
    lassign [pin_location $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / double([llength $moved]) / $dbu}] \
                     [expr {$sum_y / double([llength $moved]) / $dbu}]]
  set buffer fanout_buffer_top_$fanout_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap term $moved { get_pins [$term getName] }] \
    -location $location -buffer_name $buffer -net_name ${buffer}_net
  incr fanout_buffers
  puts $report_file [format "%-60s fanout %d of %d: %s takes %d loads (least setup slack %.3f ns), %d stay" \
    $name $fanout $limit $buffer $moved_count $worst_moved $count]
}
utl::info FLW 971 "[dict size $fanouts] drivers over their fanout limit: $fanout_buffers buffers"

foreach inst [$block getInsts] {
  if {[string match *electrical_buffer_top_* [$inst getName]] || \
        [string match *fanout_buffer_top_* [$inst getName]]} {
    lappend changed [$inst getName]
  }
}
global_connect

# Only the changed and new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Their nets are routed again
set rerouted {}
foreach name $changed {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getName] in $rerouted} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
puts $report_file "cells changed or added: [llength $changed], nets routed again: [llength $rerouted]"
close $report_file
utl::info FLW 965 "[dict size $misses] drivers over a load or slew limit and [dict size $fanouts] over fanout: [llength $changed] cells changed or added, $buffered + $fanout_buffers buffers, [llength $rerouted] nets routed again"

# ============================================================================
# Route
# ============================================================================

source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ECO_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_6_electrical_congestion.rpt \
  {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_electrical_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_electrical.log -or_seed 1 -verbose 1
set antenna_args [expr {"-allow_congestion" in $::env(ECO_GLOBAL_ROUTE_ARGS) ? "-allow_congestion" : ""}]
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas {*}$antenna_args
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_electrical_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_electrical.log -or_seed 1 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_electrical_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# What is left, read from the new route's extraction, for the report alone:
# sign-off judges the limits
read_extraction 5_2_route.odb $::env(RESULTS_DIR)/5_6_electrical_after
set left [electrical_misses]
set left_fanouts [fanout_misses]
set report_file [open $::env(REPORTS_DIR)/5_6_electrical.txt a]
puts $report_file "drivers over a load or slew limit after the new route: [dict size $left]"
dict for {name found} $left {
  puts $report_file [format "%-60s %.3f of its limit" $name [lindex $found 1]]
}
puts $report_file "drivers over their fanout limit after the new route: [dict size $left_fanouts]"
dict for {name found} $left_fanouts {
  puts $report_file [format "%-60s fanout %d of %d" $name [lindex $found 2] [lindex $found 1]]
}
close $report_file
