# ----------------------------------------------------------------------------
# distance_table.tcl  Register distances of the placed top
# ----------------------------------------------------------------------------

# A run that stops early leaves its reason in the table, so no older
# figures stand in its place.
proc fail {text} {
  puts stderr "distance_table: FAIL: $text"
  if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
    set out [open $::env(TABLE) w]
    puts $out "result FAIL: $text"
    close $out
  }
  exit 1
}

set root      [file normalize [file join [file dirname [info script]] ..]]
set far_um    1500.0
set near_um   50.0
set srams     {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set skipped   {asynchronous {gated clock} unconstrained}
set max_paths 1000000

# ============================================================================
# Inputs
# ============================================================================

foreach name {DATABASE SDC LIBERTY TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} { set mode $::env(MODE) }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }

foreach path [concat $::env(DATABASE) $::env(SDC) $::env(LIBERTY)] {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty input $path" }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
if {[catch {read_db $::env(DATABASE)} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(DATABASE) holds no block" }
set micron [$block getDbUnitsPerMicron]

# Sign-off conditions of the mode, with the routed tree
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
cd $root
if {[catch {source $::env(SDC)} message]} { fail "$::env(SDC): $message" }
set_propagated_clock [all_clocks]

# Placement parasitics
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
}
source [file join $root flow scripts set_rc.tcl]
estimate_parasitics -placement

# ============================================================================
# Locations and units
# ============================================================================

# A standard cell stands at its centre. An SRAM, a partition or a port
# stands at its own pin, which takes the place of the register behind it.
proc location {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    set port [$::block findBTerm [get_full_name $pin]]
    if {$port eq "NULL"} { fail "no port or pin [get_full_name $pin] in the database" }
    set box [$port getBBox]
  } else {
    set instance [$term getInst]
    if {[[$instance getMaster] isBlock]} {
      lassign [$term getAvgXY] found x y
      if {!$found} { fail "pin [get_full_name $pin] has no shape" }
      return [list [expr {$x / $::micron}] [expr {$y / $::micron}]]
    }
    set box [$instance getBBox]
  }
  if {$box eq "NULL"} { fail "no location for [get_full_name $pin]" }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Cells of a flattened unit keep its name before a dot, and the rest of
# the top's own cells are "top".
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  if {[regexp {^(u_[[:alnum:]_]+)[./]} $name -> unit]} { return $unit }
  return top
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc largest {values} {
  if {![llength $values]} { return 0.0 }
  return [tcl::mathfunc::max {*}$values]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return 0.0 }
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $values $middle] }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# ============================================================================
# Timing paths
# ============================================================================

# A data endpoint is an output port or a pin with a setup check. The
# top's set_max_delay -through and -from exceptions also end paths on
# antenna diodes and on asynchronous clears, which are left out.
proc data_end {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return 1 }
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} { set found 1 }
  }
  $edges finish
  return $found
}

# One path per endpoint and group. An endpoint in two groups keeps the
# path of lower slack.
set groups {}
set ends {}
set dropped {}
foreach group [sta::path_group_names] {
  if {$group in $skipped} continue
  set paths [find_timing_paths -path_group [list $group] -path_delay max \
    -group_path_count $max_paths -endpoint_path_count 1]
  if {[llength $paths] >= $max_paths} { fail "group $group has $max_paths paths or more" }
  if {![llength $paths]} continue
  lappend groups $group
  foreach path $paths {
    set end   [get_property $path endpoint]
    set name  [get_full_name $end]
    if {![data_end $end]} {
      dict set dropped $name 1
      continue
    }
    set slack [get_property $path slack]
    if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
    set start [get_property $path startpoint]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    dict set ends $name [list $slack $clock [get_full_name $start] [unit $start] [unit $end] \
      [distance [location $start] [location $end]]]
  }
}
if {![dict size $ends]} { fail "no timing paths to a data endpoint in $::env(DATABASE)" }

# Unit pairs
set pairs {}
set far {}
set far_cells 0
foreach {name entry} $ends {
  lassign $entry slack clock start from to length
  set key [list $from $to]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 0 0.0 $slack]
  }
  lassign [dict get $pairs $key] count distant largest worst
  incr count
  if {$length >= $far_um} {
    incr distant
    lappend far [list $length $slack $clock $start $name]
    if {![string match u_group* $from] && ![string match u_group* $to] && "port" ni $key} {
      incr far_cells
    }
  }
  dict set pairs $key [list $count $distant [expr {max($largest, $length)}] [expr {min($worst, $slack)}]]
}

# ============================================================================
# SRAM interface registers
# ============================================================================

# Registers by database instance, standard cells only
set registers {}
foreach cell [all_registers -cells] {
  set instance [sta::sta_to_db_inst $cell]
  if {[[$instance getMaster] isBlock]} continue
  dict set registers $instance [get_full_name $cell]
}

# The pin edge is the side nearest the centre of the SRAM's signal pins,
# over the span that those pins take on it.
proc pin_edge {instance} {
  set box [$instance getBBox]
  set xs {}
  set ys {}
  foreach term [$instance getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [$term getAvgXY] found x y
    if {!$found} continue
    lappend xs [expr {$x / $::micron}]
    lappend ys [expr {$y / $::micron}]
  }
  if {![llength $xs]} { fail "[$instance getName] has no placed signal pin" }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set left   [expr {[$box xMin] / $::micron}]
  set right  [expr {[$box xMax] / $::micron}]
  set bottom [expr {[$box yMin] / $::micron}]
  set top    [expr {[$box yMax] / $::micron}]
  set sides [list \
    [list [expr {$y - $bottom}] south $bottom y $xs] \
    [list [expr {$top - $y}]    north $top    y $xs] \
    [list [expr {$x - $left}]   west  $left   x $ys] \
    [list [expr {$right - $x}]  east  $right  x $ys]]
  lassign [lindex [lsort -real -index 0 $sides] 0] gap side line axis along
  return [list $side $axis $line [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
}

proc edge_distance {edge point} {
  lassign $edge side axis line low high
  lassign $point x y
  if {$axis eq "y"} {
    return [expr {abs($y - $line) + max(0.0, $low - $x, $x - $high)}]
  }
  return [expr {abs($x - $line) + max(0.0, $low - $y, $y - $high)}]
}

# Registers on the SRAM pin's net, or behind buffers and inverters only,
# are the ones that top_regions.tcl places under the pin edge.
proc direct {term side} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} { return {} }
  set found {}
  foreach other [$net getITerms] {
    set instance [$other getInst]
    if {$instance eq [$term getInst]} continue
    if {$side eq "read" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    if {[dict exists $::registers $instance]} {
      lappend found $instance
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$instance getMaster] getName]]} {
      foreach next [$instance getITerms] {
        if {$side eq "read" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[direct $next $side]
        }
      }
    }
  }
  return $found
}

set sram_rows {}
set sram_list {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {$master ni $srams} continue
  set name [$instance getName]
  set cell [get_cells $name]
  set edge [pin_edge $instance]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} { lappend inputs $pin }
  }

  foreach side {read write} {
    # Whole cone up to the first register
    if {$side eq "read"} {
      set reached [get_fanout -from $outputs -endpoints_only -flat]
    } else {
      set reached [get_fanin -to $inputs -startpoints_only -flat]
    }

    set beside {}
    foreach term [$instance getITerms] {
      if {$side eq "read" ? [$term isOutputSignal] : [$term isInputSignal]} {
        foreach register [direct $term $side] {
          dict set beside $register 1
        }
      }
    }

    # A start or end that is no register (a port, a partition pin) is
    # counted apart, and the SRAM's own tied pins are left out.
    set found {}
    set others {}
    foreach pin $reached {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        dict set others [get_full_name $pin] 1
        continue
      }
      set register [sta::sta_to_db_inst $cell]
      if {$register eq $instance} continue
      if {![dict exists $registers $register]} {
        dict set others [get_full_name $pin] 1
        continue
      }
      if {[dict exists $found $register]} continue
      set length [edge_distance $edge [location $pin]]
      dict set found $register [list $length [dict exists $beside $register]]
      lappend sram_list [list $name $side $length [dict exists $beside $register] [dict get $registers $register]]
    }
    lappend sram_rows [list $name [$instance getOrient] [lindex $edge 0] $side [dict values $found] [dict size $others]]
  }
}
if {![llength $sram_rows]} { fail "no instance of $srams in $::env(DATABASE)" }

# ============================================================================
# Table
# ============================================================================

set out [open $::env(TABLE) w]
puts $out "register distances of [$block getName] (scripts/distance_table.tcl, make distance-table)"
puts $out [format "%-12s %s" database $::env(DATABASE)]
puts $out [format "%-12s %s, mode %s, clock tree built" constraints $::env(SDC) $mode]
foreach library $::env(LIBERTY) {
  puts $out [format "%-12s %s" liberty $library]
}
puts $out [format "%-12s %s" parasitics "placement estimate (estimate_parasitics -placement, flow/scripts/set_rc.tcl)"]
puts $out [format "%-12s %s" groups [join $groups {, }]]
puts $out [format "%-12s %d path ends without a setup check left out" dropped [dict size $dropped]]
puts $out ""
puts $out "Distances are Manhattan, in um, between the start and the end of the path of"
puts $out "lowest setup slack to each endpoint. A standard cell is taken at its centre,"
puts $out "and an SRAM, a partition or a port at its pin. Slack is in ns. A far endpoint"
puts $out [format "has its start %.0f um or more away." $far_um]

# Unit pairs, most far endpoints first
puts $out ""
puts $out "## unit pairs"
puts $out [format "%-18s %-18s %9s %6s %10s %9s" start end endpoints far largest_um worst_ns]
set rows {}
dict for {key figures} $pairs {
  lappend rows [concat $key $figures]
}
foreach row [lsort -integer -decreasing -index 3 [lsort -real -decreasing -index 4 $rows]] {
  lassign $row from to count distant largest worst
  puts $out [format "%-18s %-18s %9d %6d %10.0f %+9.3f" $from $to $count $distant $largest $worst]
}

puts $out ""
puts $out "## far endpoints"
puts $out [format "%8s %9s %-9s %s" um slack_ns clock "start -> end"]
foreach entry [lsort -real -decreasing -index 0 $far] {
  lassign $entry length slack clock start end
  puts $out [format "%8.0f %+9.3f %-9s %s -> %s" $length $slack $clock $start $end]
}

# SRAM interface registers
proc sram_row {out name orient edge side entries others} {
  set lengths [lmap entry $entries { lindex $entry 0 }]
  set direct  [lmap entry $entries { if {![lindex $entry 1]} continue; lindex $entry 0 }]
  set near 0
  foreach length $lengths {
    if {$length <= $::near_um} { incr near }
  }
  set direct_near 0
  foreach length $direct {
    if {$length <= $::near_um} { incr direct_near }
  }
  puts $out [format "%-36s %-6s %-5s %-5s %9d %5d %9.0f %10.0f %6d %11d %9.0f %5s" $name $orient $edge $side \
    [llength $lengths] $near [median $lengths] [largest $lengths] \
    [llength $direct] $direct_near [largest $direct] $others]
  return [list [llength $lengths] $near [median $lengths] [largest $lengths]]
}

puts $out ""
puts $out "## SRAM interface registers"
puts $out ""
puts $out "Registers are those that the SRAM's outputs load and those that drive its"
puts $out "inputs (clock pins excepted), through combinational logic up to the first"
puts $out "register. Direct ones reach the pin through buffers and inverters only. The"
puts $out "distance runs from the register's centre to the nearest point of the pin"
puts $out [format "edge, the span of the signal pins on the side nearest them. Near is %.0f um" $near_um]
puts $out "or less. Other counts ports and partition pins in the cone."
puts $out ""
puts $out [format "%-36s %-6s %-5s %-5s %9s %5s %9s %10s %6s %11s %9s %5s" sram orient edge side \
  registers near median_um largest_um direct direct_near direct_um other]
set totals {}
foreach row $sram_rows {
  lassign $row name orient edge side entries others
  sram_row $out $name $orient $edge $side $entries $others
  dict lappend totals $side {*}$entries
  dict lappend totals both {*}$entries
}
foreach side {read write} {
  sram_row $out all - - $side [dict get $totals $side] -
}
set summary [sram_row $out all - - both [dict get $totals both] -]

puts $out ""
puts $out "## SRAM interface register list"
puts $out [format "%-36s %-5s %8s %-6s  %s" sram side um direct register]
foreach entry [lsort -real -decreasing -index 2 $sram_list] {
  lassign $entry name side length direct register
  puts $out [format "%-36s %-5s %8.1f %-6s  %s" $name $side $length [expr {$direct ? "yes" : "no"}] $register]
}

# Summary
puts $out ""
puts $out [format "summary paths: %d data endpoints, %d far (%d between the top's own cells), largest %.0f um" \
  [dict size $ends] [llength $far] $far_cells [largest [lmap {name entry} $ends { lindex $entry 5 }]]]
puts $out [format "summary SRAM registers: %d, %d near, median %.0f um, largest %.0f um" {*}$summary]
close $out
puts "distance_table: written to $::env(TABLE)"
exit 0
