# ----------------------------------------------------------------------------
# reset_timing.tcl  Recovery and removal of every reset tree
# ----------------------------------------------------------------------------

# A step that stops early leaves its reason in its output file, so no older
# figures stand in its place.
proc fail {text} {
  puts stderr "reset_timing: FAIL: $text"
  foreach name {FIGURES TABLE} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set out [open $::env($name) w]
      puts $out "result FAIL: $text"
      close $out
    }
  }
  exit 1
}

proc required {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
}

set root       [file normalize [file join [file dirname [info script]] ..]]
set partitions {u_group0 u_group1 u_group2 u_group3}
set modes      {func shift}
set corners    {slow fast typical}

required LEVEL
set level $::env(LEVEL)
if {$level ni {group top flat}} { fail "level $level is none of group, top, flat" }

# ============================================================================
# Table of one level
# ============================================================================

proc slack_text {value} {
  if {$value eq ""} { return - }
  return [format %+.3f $value]
}

# A session with TABLE set joins the figures that the timing sessions of one
# level wrote into SECTIONS.
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  required SECTIONS
  foreach name {MODES CORNERS} {
    set list [string tolower $name]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      foreach item $::env($name) {
        if {$item ni [set $list]} { fail "$name names $item, which is none of [set $list]" }
      }
      set $list $::env($name)
    }
  }

  # Recovery and removal are judged at the slow and the fast corner, and
  # the typical one is reported only.
  set columns {}
  foreach {check corner label} {
    recovery slow    rec_slow
    removal  fast    rem_fast
    recovery fast    rec_fast
    removal  slow    rem_slow
    recovery typical rec_typ
    removal  typical rem_typ
  } {
    if {$corner in $corners} { lappend columns $check $corner $label }
  }

  # Sections
  set inputs    {}
  set counts    {}
  set constants {}
  set trees     {}
  set failures  {}
  foreach mode $modes {
    foreach corner $corners {
      set path [file join $::env(SECTIONS) $level-$mode-$corner.txt]
      if {![file isfile $path]} { fail "no figures $path" }
      set file [open $path]
      set lines [split [read $file] \n]
      close $file
      set ended 0
      set found 0
      foreach line $lines {
        if {[regexp {^result FAIL: (.*)$} $line -> reason]} {
          lappend failures "$mode $corner: $reason"
          continue
        }
        switch [lindex $line 0] {
          input    { dict set inputs [lindex $line 1] [lindex $line 2] }
          count    { dict set counts $mode $corner [lrange $line 1 end] }
          constant { dict set constants $mode [lindex $line 1] [lindex $line 2] }
          tree     {
            dict set trees $mode [lindex $line 1] $corner [lrange $line 2 end]
            incr found
          }
          end      { set ended 1 }
        }
      }
      if {[llength $failures]} continue
      if {!$ended} { fail "figures $path end early" }
      if {!$found} { fail "figures $path hold no reset tree" }
    }
  }
  if {[llength $failures]} { fail [join $failures "; "] }

  set out [open $::env(TABLE) w]
  puts $out "reset trees of level $level (scripts/reset_timing.tcl, make reset-timing)"
  dict for {name value} $inputs {
    puts $out [format "%-14s %s" $name $value]
  }
  puts $out ""
  puts $out "Slack in ns. A held tree has every clear constant in the mode. A port's removal"
  puts $out "is cut where the SDC gives it set_false_path -hold, and its flops are those it"
  puts $out "is timed to."

  set misses  {}
  set worst   {}
  set marks   {}
  set drivers {}
  set flops   0
  set first   [lindex $corners 0]
  foreach mode $modes {
    puts $out ""
    puts $out "## $mode"
    set header [format "%-60s %-12s %-9s %5s" driver class clock flops]
    foreach {check corner label} $columns {
      append header [format " %8s" $label]
    }
    puts $out "$header  status"

    # Ports first, then synchronizers, then regional registers
    set order {}
    dict for {name figures} [dict get $trees $mode] {
      foreach corner $corners {
        if {![dict exists $figures $corner]} { fail "$name has no figures at $mode $corner" }
      }
      set class [dict get $figures $first class]
      lappend order [list [lsearch {port synchronizer regional} $class] $name]
    }
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $order]] {
      set name    [lindex $entry 1]
      set figures [dict get $trees $mode $name]
      set static  [dict get $figures $first]
      set class   [dict get $static class]
      set count   [dict get $static [expr {$class eq "port" ? "recovery_count" : "flops"}]]
      set clock [expr {$class eq "port" ? "async" : [join [dict get $static clocks] ,]}]
      set row [format "%-60s %-12s %-9s %5d" $name $class $clock $count]
      if {$class ne "port"} {
        dict set drivers $name 1
        if {$mode eq [lindex $modes 0]} { incr flops $count }
      }
      set status met
      foreach {check corner label} $columns {
        set figure [dict get $figures $corner]
        if {[dict get $figure state] eq "held"} {
          append row [format " %8s" held]
          dict set marks [list $mode $class $label] held
          set status held
          continue
        }
        set slack [dict get $figure $check]
        if {$slack eq "" && $check eq "removal" && $class eq "port"} {
          append row [format " %8s" cut]
          dict set marks [list $mode $class $label] cut
          continue
        }
        append row [format " %8s" [slack_text $slack]]
        set key [list $mode $class $label]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $name]
        }
        if {$corner ne "typical" && $slack < 0.0} {
          set status MISS
          lappend misses [list $mode $name $label $slack [dict get $figure ${check}_end]]
        }
      }
      puts $out "$row  $status"
    }

    if {[dict exists $constants $mode]} {
      set ports [lmap {name value} [dict get $constants $mode] { string cat $name " " $value }]
      puts $out "ports held by case analysis: [join $ports {, }]"
    }
    set count [dict get $counts $mode $first]
    puts $out [format "clears: %d, %d in a tree, %d tied off, %d constant" \
      [dict get $count clears] [dict get $count reached] [dict get $count tied] [dict get $count held]]
  }

  # Worst of each class
  puts $out ""
  puts $out "## worst per class"
  set header [format "%-6s %-12s" mode class]
  foreach {check corner label} $columns {
    append header [format " %8s" $label]
  }
  puts $out $header
  set named {}
  foreach mode $modes {
    foreach class {port synchronizer regional} {
      set row [format "%-6s %-12s" $mode $class]
      foreach {check corner label} $columns {
        set key [list $mode $class $label]
        if {[dict exists $worst $key]} {
          lassign [dict get $worst $key] slack name
          append row [format " %8s" [slack_text $slack]]
          if {$label in {rec_slow rem_fast}} {
            lappend named [format "%-6s %-12s %-8s %s" $mode $class $label $name]
          }
        } elseif {[dict exists $marks $key]} {
          append row [format " %8s" [dict get $marks $key]]
        } elseif {$class eq "port" && [dict exists $constants $mode]} {
          append row [format " %8s" const]
        } else {
          append row [format " %8s" -]
        }
      }
      puts $out $row
    }
  }
  puts $out ""
  puts $out [join $named \n]

  # Summary of the level
  set summary "$level: [dict size $drivers] reset drivers, $flops flops cleared"
  foreach mode $modes {
    set parts {}
    foreach {check corner label} [lrange $columns 0 5] {
      set least ""
      foreach class {synchronizer regional} {
        set key [list $mode $class $label]
        if {![dict exists $worst $key]} continue
        set slack [lindex [dict get $worst $key] 0]
        if {$least eq "" || $slack < $least} { set least $slack }
      }
      if {$least ne ""} { lappend parts "$label [slack_text $least]" }
    }
    if {![llength $parts]} { set parts held }
    append summary ", $mode [join $parts { }]"
  }
  if {[llength $misses]} {
    puts $out ""
    puts $out "## misses"
    foreach miss $misses {
      lassign $miss mode name label slack endpoint
      puts $out [format "%-6s %-60s %-8s %8s  %s" $mode $name $label [slack_text $slack] $endpoint]
    }
  }

  puts $out ""
  puts $out "summary $summary, [llength $misses] misses"
  if {[llength $misses]} {
    set first [lmap miss [lrange $misses 0 2] { lindex $miss 1 }]
    puts $out "result FAIL: [llength $misses] misses, first in [join $first {, }]"
  } else {
    puts $out "result pass"
  }
  close $out
  puts "reset_timing: $level table written to $::env(TABLE)"
  exit [expr {[llength $misses] > 0}]
}

# ============================================================================
# Inputs of one level, mode and corner
# ============================================================================

required {MODE CORNER FIGURES}
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$mode ni $modes} { fail "mode $mode is neither func nor shift" }

switch $corner {
  slow    { set cell_pvt 1p08V_125C; set sram_pvt 1p08V_125C; set short slow }
  fast    { set cell_pvt 1p32V_m40C; set sram_pvt 1p32V_m55C; set short fast }
  typical { set cell_pvt 1p20V_25C;  set sram_pvt 1p20V_25C;  set short typ }
  default { fail "corner $corner is none of $corners" }
}
set corner_name ${short}_$cell_pvt

set needed [dict create group {GROUP_NETLIST GROUP_SPEF} top {TOP_NETLIST TOP_SPEF GROUP_VIEW} \
  flat {GROUP_NETLIST GROUP_SPEF TOP_NETLIST TOP_SPEF}]
required [dict get $needed $level]
# % stands for the sign-off's corner name in a SPEF path, and for slow,
# fast or typ in the partition's view.
set inputs {}
foreach name [dict get $needed $level] {
  set path [string map [list % [expr {$name eq "GROUP_VIEW" ? $short : $corner_name}]] $::env($name)]
  dict set inputs [string tolower $name] $path
}

set cell_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_lib [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries [list [file join $cell_lib sg13g2_stdcell_${short}_${cell_pvt}.lib]]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries [file join $sram_lib ${sram}_${short}_${sram_pvt}.lib]
}
if {$level eq "top"} {
  lappend libraries [dict get $inputs group_view]
}

foreach path [concat [dict values $inputs] $libraries] {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty input $path" }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach library $libraries {
  read_liberty $library
}

set design [expr {$level eq "group" ? "mds_group" : "mds_top"}]
if {$level ne "top"} {
  read_verilog [dict get $inputs group_netlist]
}
if {$level ne "group"} {
  read_verilog [dict get $inputs top_netlist]
}
if {[catch {link_design -no_black_boxes $design} message] || !$message} {
  fail "$design does not link, see the warnings of link_design"
}

# The top alone sees each partition through its view, flat through its
# netlist.
if {$level ne "group"} {
  foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mds_group"} {
      fail "no instance $partition of mds_group in mds_top"
    }
    set hierarchical [get_property $instance is_hierarchical]
    if {$level eq "flat" && (!$hierarchical || ![llength [get_cells -quiet $partition/*]])} {
      fail "$partition is not linked to the mds_group netlist"
    }
    if {$level eq "top" && $hierarchical} {
      fail "$partition is linked to a netlist, not to the view [dict get $inputs group_view]"
    }
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# Flat, the top's SPEF comes first, so that each partition's SPEF joins the
# boundary nets at the partition pins.
proc read_parasitics {} {
  global level inputs partitions
  switch $level {
    group { read_spef [dict get $inputs group_spef] }
    top   { read_spef [dict get $inputs top_spef] }
    flat  {
      read_spef [dict get $inputs top_spef]
      foreach partition $partitions {
        read_spef -path $partition [dict get $inputs group_spef]
      }
    }
  }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The conditions are those of sign-off. The level's SDC is read for the mode
# with the tree built, clocks are propagated, and recovery and removal are
# checked on chip variation with the SDC's 5 % derates. The extraction's
# scaling (1.12 slow, 0.88 fast) is held in the C_UNIT of each SPEF.
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $corner_name
set ::SIGNOFF_ROLE     $corner
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set constraints [list [file join $root constraints $design.sdc]]
if {$mode eq "shift"} {
  lappend constraints [file join $root constraints mds_shift.sdc]
}
cd $root
foreach file $constraints {
  source $file
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# The SDC's port loads come after the parasitics, which the timer then
# ignores on those nets until the SPEF is read again.
read_parasitics

if {$level eq "flat" && $mode eq "func"} {
  # The partition's SDC cuts the scan clock input of its clock muxes in
  # func, and the top's cell pattern does not reach inside a partition.
  foreach partition $partitions {
    set muxes [get_cells -quiet $partition/*clock_mux*]
    if {![llength $muxes]} { fail "no clock mux found in $partition" }
    set_disable_timing -from A1 -to X $muxes
  }

  # rst_n crosses both levels to the partitions' synchronizers, so it gets
  # the sum of the two levels' 3.5 ns shares, as in flat_timing.tcl.
  foreach partition $partitions {
    set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_n] -through [get_pins $partition/rst_n]
  }
}

# ============================================================================
# Clears and their drivers
# ============================================================================

# Asynchronous pins are those with a recovery or removal arc in Liberty.
set async_ports {}
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] ni {recovery removal}} continue
    dict set async_ports [get_name $cell] [[$arcs to] bus_name] 1
  }
}

set clears {}
foreach instance [all_registers -cells] {
  set cell [get_property $instance ref_name]
  if {![dict exists $async_ports $cell]} continue
  foreach pin [get_pins -of_objects $instance] {
    if {[dict exists $async_ports $cell [get_property $pin lib_pin_name]]} {
      dict set clears [get_full_name $pin] $pin
    }
  }
}
if {![dict size $clears]} { fail "no register with an asynchronous clear" }

# A driver is whatever starts a path into a clear, through any arc: a
# register, a port or a tie cell. Flops without a reset carry a tied clear.
set drivers {}
foreach source [get_fanin -to [dict values $clears] -flat -startpoints_only -trace_arcs all] {
  if {[$source is_top_level_port]} {
    set port [get_ports [get_full_name $source]]
    dict set drivers [get_full_name $port] [list port $port $source]
    continue
  }
  set instance [$source instance]
  if {![llength [get_pins -quiet -of_objects $instance -filter "direction == input"]]} continue
  if {![get_property $source is_register_clock]} {
    fail "[get_full_name $source] drives a clear but is neither a register nor a port"
  }
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  dict set drivers [get_full_name $instance] [list register $instance $outputs]
}

# Each tree holds the clears that its driver reaches. A clear in no tree is
# tied off.
set reached {}
set trees {}
dict for {name driver} $drivers {
  lassign $driver kind object outputs
  set members {}
  foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
    set pin_name [get_full_name $pin]
    if {[dict exists $clears $pin_name]} {
      lappend members $pin_name
      dict set reached $pin_name 1
    }
  }
  if {![llength $members]} { fail "$name starts a path into a clear but reaches none" }
  dict set trees $name $members
}

# A register that clears other drivers is a synchronizer, the others are
# regional registers.
set classes {}
dict for {name driver} $drivers {
  if {[lindex $driver 0] eq "port"} {
    dict set classes $name port
    continue
  }
  set class regional
  foreach member [dict get $trees $name] {
    if {[dict exists $drivers [get_full_name [[dict get $clears $member] instance]]]} { set class synchronizer }
  }
  dict set classes $name $class
}

proc held {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

set tied 0
set held_count 0
dict for {name pin} $clears {
  if {[held $pin]} { incr held_count }
  if {[dict exists $reached $name]} continue
  incr tied
  if {![held $pin]} { fail "$name is in no reset tree and is not constant" }
}

# ============================================================================
# Annotation
# ============================================================================

# Every driver with a load must have its wire from the SPEF. A driver
# without a load, such as a tree's dummy load, has no extracted wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} { fail "report_parasitic_annotation gave no counts" }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { fail "report_parasitic_annotation lists $name, which is no pin or port" }
  if {[llength [get_fanout -from $pin -flat -levels 1]] > 1} { lappend bare $name }
}
if {[llength $bare]} {
  fail "[llength $bare] loaded drivers without parasitics, first [lrange $bare 0 4]"
}

# ============================================================================
# Recovery and removal
# ============================================================================

# Paths are searched only after a full update, because a first search with
# -from on a shift session ran for minutes.
sta::worst_slack_cmd max

# A port held by case analysis starts no path, and its clears follow the
# other drivers.
set timed {max {} min {}}
set figures {}
set constant_ports {}
dict for {name driver} $drivers {
  lassign $driver kind object outputs
  if {$kind eq "port" && [held $outputs]} {
    dict set constant_ports $name [sta::pin_sim_logic_value $outputs]
    continue
  }
  set members [dict get $trees $name]
  set constant 0
  foreach member $members {
    if {[held [dict get $clears $member]]} { incr constant }
  }
  set clocks {}
  if {$kind eq "register"} {
    foreach pin [get_pins -of_objects $object -filter is_register_clock] {
      foreach clock [get_property $pin clocks] { lappend clocks [get_full_name $clock] }
    }
  }
  set entry [list class [dict get $classes $name] kind $kind flops [llength $members] held $constant]

  foreach side {max min} check {recovery removal} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    set worst ""
    set endpoint ""
    foreach end $ends {
      set pin_name [get_full_name [$end pin]]
      if {![dict exists $clears $pin_name]} continue
      incr count
      dict set timed $side $pin_name 1
      if {$kind eq "port"} { lappend clocks [get_full_name [$end target_clk]] }
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint $pin_name
      }
    }
    lappend entry $check $worst ${check}_count $count ${check}_end $endpoint
  }
  lappend entry clocks [lsort -unique $clocks]
  dict set figures $name $entry
}

# A register's tree is timed whole, for recovery and for removal, unless
# every clear in it is constant. A port may have its removal cut by the SDC.
dict for {name entry} $figures {
  set flops [dict get $entry flops]
  set free  [expr {$flops - [dict get $entry held]}]
  if {$free == 0} {
    dict set figures $name state held
    continue
  }
  dict set figures $name state timed
  if {[dict get $entry kind] eq "port"} {
    if {![dict get $entry recovery_count]} { fail "port $name reaches $free clears that are not held, but has no path" }
    continue
  }
  foreach check {recovery removal} {
    set count [dict get $entry ${check}_count]
    if {$count == 0} {
      fail "$name clears $free flops that are not held, but has no $check path in $mode"
    } elseif {$count != $free} {
      fail "$name has $check paths to $count of its $free clears that are not held in $mode"
    }
  }
}

# Every clear that is not constant must be timed from some driver.
set untimed {}
dict for {name pin} $clears {
  if {![dict exists $reached $name] || [held $pin]} continue
  if {![dict exists $timed max $name]} { lappend untimed $name }
}
if {[llength $untimed]} {
  fail "[llength $untimed] clears are neither constant nor timed, first [lrange $untimed 0 4]"
}

# ============================================================================
# Figures
# ============================================================================

set out [open $::env(FIGURES) w]
foreach name [dict get $needed $level] {
  puts $out [list input [string tolower $name] $::env($name)]
}
puts $out [list input sdc_$mode [lmap file $constraints { string range $file [string length $root/] end }]]
puts $out [list count clears [dict size $clears] reached [dict size $reached] tied $tied held $held_count]
dict for {name value} $constant_ports {
  puts $out [list constant $name $value]
}
dict for {name entry} $figures {
  puts $out [concat [list tree $name] $entry]
}
puts $out end
close $out

puts "reset_timing: $level $mode $corner: [dict size $drivers] drivers, [dict size $clears] clears, written to $::env(FIGURES)"
exit 0
