# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top and its partitions
# ----------------------------------------------------------------------------

# One corner a session: sta -exit scripts/flat_timing.tcl, with CORNER, MODE,
# GROUP_NETLIST, TOP_NETLIST, GROUP_SPEF, TOP_SPEF and FIGURES set. A level
# runs without parasitics only when NO_PARASITICS names it (group, top or
# both), and its figures are then marked as estimates. Without the top's
# parasitics the partition's boundary nets lose their inner part too, which
# took 0.27 ns off the grp_clk insertion in a trial.

# A run that stops early leaves its reason in the figure file, so no older
# figures stand in its place.
proc fail {text} {
  puts stderr "flat_timing: FAIL: $text"
  if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
    set out [open $::env(FIGURES) w]
    puts $out "result FAIL: $text"
    close $out
  }
  exit 1
}

set root       [file normalize [file join [file dirname [info script]] ..]]
set partitions {u_group0 u_group1 u_group2 u_group3}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CORNER MODE GROUP_NETLIST TOP_NETLIST FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }

set bare {}
if {[info exists ::env(NO_PARASITICS)]} { set bare $::env(NO_PARASITICS) }
foreach level $bare {
  if {$level ni {group top}} { fail "NO_PARASITICS names $level, not group or top" }
}
set inputs [list $::env(GROUP_NETLIST) $::env(TOP_NETLIST)]
foreach level {group top} {
  if {$level in $bare} continue
  set name [string toupper $level]_SPEF
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set (NO_PARASITICS=$level runs without, as an estimate)"
  }
  lappend inputs $::env($name)
}

set cell_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_lib [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
switch $corner {
  slow    { set cell_pvt 1p08V_125C; set sram_pvt 1p08V_125C }
  fast    { set cell_pvt 1p32V_m40C; set sram_pvt 1p32V_m55C }
  typical { set cell_pvt 1p20V_25C;  set sram_pvt 1p20V_25C }
  default { fail "corner $corner is none of slow, fast, typical" }
}
set corner_name [expr {$corner eq "typical" ? "typ" : $corner}]
set libraries [list [file join $cell_lib sg13g2_stdcell_${corner_name}_${cell_pvt}.lib]]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries [file join $sram_lib ${sram}_${corner_name}_${sram_pvt}.lib]
}

foreach path [concat $inputs $libraries] {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty input $path" }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# The partition's own Liberty view is never read, so each copy can link
# only to its netlist.
foreach library $libraries {
  read_liberty $library
}

# A module defined in both netlists would link one level to the other's
# copy, so the two must share no module name.
proc module_names {path} {
  set file [open $path]
  set names [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} [read $file]]
  close $file
  return [lmap {match name} $names { set name }]
}
set group_modules [module_names $::env(GROUP_NETLIST)]
set top_modules   [module_names $::env(TOP_NETLIST)]
if {"mds_group" ni $group_modules} { fail "$::env(GROUP_NETLIST) defines no module mds_group" }
if {"mds_top" ni $top_modules} { fail "$::env(TOP_NETLIST) defines no module mds_top" }
set shared {}
foreach name $top_modules {
  if {$name in $group_modules} { lappend shared $name }
}
if {[llength $shared]} { fail "modules defined in both netlists: [lrange $shared 0 9]" }

read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes mds_top} message] || !$message} {
  fail "mds_top does not link, see the warnings of link_design"
}

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1} { fail "no instance $partition in mds_top" }
  if {[get_property $instance ref_name] ne "mds_group" || ![get_property $instance is_hierarchical]} {
    fail "$partition is not linked to the mds_group netlist"
  }
  if {![llength [get_cells -quiet $partition/*]]} { fail "$partition holds no cell" }
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF must come first. A partition's SPEF read after it joins
# each boundary net to the top's part at the partition pin, while the top's
# read later replaces the whole net.
proc read_parasitics {} {
  if {"top" ni $::bare} {
    read_spef $::env(TOP_SPEF)
  }
  if {"group" ni $::bare} {
    foreach partition $::partitions {
      read_spef -path $partition $::env(GROUP_SPEF)
    }
  }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The top's SDC picks its case analysis from SIGNOFF_MODE and takes the
# tree as built.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
source [file join $root constraints mds_top.sdc]
set_propagated_clock [all_clocks]

# The SDC's port loads come after the parasitics, which the timer then
# ignores on those nets until the SPEF is read again.
read_parasitics

# Every loaded driver of a level read with parasitics must be annotated.
# A partially annotated driver is listed with its loads below it, and its
# net counts for every level that it touches.
proc level {name} {
  return [expr {[string match {u_group[0-9]/*} $name] ? "group" : "top"}]
}

# A driver whose net has no load, such as a tree's dummy load or an unused
# macro output, carries no wire that the extraction would keep.
proc loaded {driver} {
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $driver]] == 1} {
    set net [get_nets -quiet $driver]
  } else {
    return 1
  }
  if {$net in {"" NULL}} { return 0 }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] in {input bidirect}} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output bidirect}} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts 0
set section ""
set reported {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
    incr counts
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr counts
  } elseif {[regexp {^  (\S+)} $line -> load]} {
    dict lappend reported $driver [level $load]
  } elseif {[regexp {^ (\S+)} $line -> driver]} {
    dict set reported $driver [list $section [level $driver]]
  }
}
if {$counts != 2} { fail "report_parasitic_annotation gave no counts:\n$annotation" }

set unannotated {}
dict for {driver levels} $reported {
  set levels [lassign $levels section]
  if {$section eq "whole" && ![loaded $driver]} continue
  set bare_level 0
  foreach touched $levels {
    if {$touched in $bare} { set bare_level 1 }
  }
  if {!$bare_level} { lappend unannotated $driver }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without full parasitics, first [lrange $unannotated 0 9]"
}

# ============================================================================
# Flat corrections to the top SDC
# ============================================================================

if {$mode eq "func"} {
  # The partition's SDC cuts the scan clock input of its clock muxes in
  # func, and the top's cell pattern does not reach inside a partition.
  foreach partition $partitions {
    set muxes [get_cells -quiet $partition/*clock_mux*]
    if {![llength $muxes]} { fail "no clock mux found in $partition" }
    set_disable_timing -from A1 -to X $muxes
  }

  # The top bounds the crossings through the partition's views, whose
  # output arcs hold the partition's tree, so it allows 11.0 ns through the
  # status outputs and 3.5 ns from rst_n on its side alone. Flat, the tree
  # is clock latency and the path crosses both levels, so both bounds are
  # one grp_clk period, the sum of the two levels' 3.5 ns shares.
  foreach partition $partitions {
    set outputs [get_pins "$partition/stop_ack $partition/group_ready $partition/stop_done $partition/rd_ack $partition/rd_data*"]
    set_max_delay $fast_period -ignore_clock_latency -through $outputs
    set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_n] -through [get_pins $partition/rst_n]
  }
}

# ============================================================================
# Slack
# ============================================================================

# Setup is judged at the slow corner, and hold, recovery and removal
# (group "asynchronous") at the slow and the fast one. The typical corner
# is reported only.
set judge_setup [expr {$corner eq "slow"}]

set figures {}
set misses  {}

proc figure {name value {bound ""} {good 1}} {
  global figures misses
  if {$bound eq "" || $::corner eq "typical"} {
    set verdict report
  } elseif {$good} {
    set verdict pass
  } else {
    set verdict FAIL
    lappend misses $name
  }
  lappend figures [list $name $value $bound $verdict]
}

proc worst_slack {group side} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set label [string map {" " _} $group]
  foreach side {max min} check {setup hold} {
    set slack [worst_slack $group $side]
    if {$slack eq ""} continue
    set judged [expr {$side eq "min" || $judge_setup || $group eq "asynchronous"}]
    if {$judged} {
      figure ${check}_${label}_ns [format %.3f $slack] ">= 0" [expr {$slack >= 0.0}]
    } else {
      figure ${check}_${label}_ns [format %.3f $slack]
    }
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================

# A register's arrival is taken at its active edge, midway between the
# early and the late arrival, so the 5 % derates that the slack already
# carries are not counted into skew. Skew is the spread of these arrivals
# over every register of the domain at both levels. report_clock_skew is
# not used, because it covers only register pairs joined by a path and
# adds uncertainty, so it misses pairs in different partitions.

# Active edge of a register clock pin, empty for a clock gate
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# {clock seconds} of each clock at the pin
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} { return {} }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      set key [list $clock $side]
      if {![dict exists $times $key]} {
        dict set times $key $time
      } else {
        dict set times $key [expr {$side eq "min" ? min($time, [dict get $times $key]) : max($time, [dict get $times $key])}]
      }
    }
    $paths finish
  }
  set found {}
  foreach clock [lsort -unique [lmap key [dict keys $times] { lindex $key 0 }]] {
    if {![dict exists $times [list $clock min]] || ![dict exists $times [list $clock max]]} continue
    dict set found $clock [expr {([dict get $times [list $clock min]] + [dict get $times [list $clock max]]) / 2.0}]
  }
  return $found
}

sta::worst_slack_cmd max
set latency {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set found [arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock time} $found {
    dict lappend latency $clock [list [get_full_name $pin] [expr {$time * 1e9}]]
  }
}

# Every register must be clocked, in shift by scan_clk
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers without a clock, first [lrange $unclocked 0 4]"
}

proc spread {entries} {
  set times [lmap entry $entries { lindex $entry 1 }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Domains of each mode
if {$mode eq "func"} {
  set domains {grp_clk0 grp_clk1 grp_clk2 grp_clk3 core_clk ring_clk}
} else {
  set domains {scan_clk}
  set registers [llength [all_registers -clock_pins]]
  set scanned [expr {[dict exists $latency scan_clk] ? [llength [dict get $latency scan_clk]] : 0}]
  if {$scanned != $registers} { fail "shift puts $scanned of $registers registers on scan_clk" }
}
foreach clock [dict keys $latency] {
  if {$clock ni $domains} { fail "$clock reaches registers in $mode, which has only $domains" }
}

foreach clock $domains {
  if {![dict exists $latency $clock]} { fail "$clock reaches no register" }
  set entries [dict get $latency $clock]
  lassign [spread $entries] early late
  figure registers_$clock [llength $entries]
  figure skew_${clock}_ns [format %.3f [expr {$late - $early}]] "<= 0.6" [expr {$late - $early <= 0.6}]
  figure insertion_${clock}_min_ns [format %.3f $early]
  if {$clock eq "core_clk" && $corner eq "slow"} {
    figure insertion_${clock}_max_ns [format %.3f $late] "<= 4.6" [expr {$late <= 4.6}]
  } else {
    figure insertion_${clock}_max_ns [format %.3f $late]
  }

  # grp_clk from its port to the flops of its own partition
  if {[regexp {^grp_clk(\d)$} $clock -> index]} {
    set inside [lmap entry $entries {
      if {[string first "u_group$index/" [lindex $entry 0]] != 0} continue
      set entry
    }]
    if {![llength $inside]} { fail "$clock reaches no register in u_group$index" }
    lassign [spread $inside] early late
    if {$corner eq "slow"} {
      figure insertion_${clock}_partition_min_ns [format %.3f $early] ">= 3.5" [expr {$early >= 3.5}]
      figure insertion_${clock}_partition_max_ns [format %.3f $late] "<= 4.6" [expr {$late <= 4.6}]
    } else {
      figure insertion_${clock}_partition_min_ns [format %.3f $early]
      figure insertion_${clock}_partition_max_ns [format %.3f $late]
    }
  }
}

# ============================================================================
# Figures
# ============================================================================

set out [open $::env(FIGURES) w]
puts $out "flat timing of mds_top with its four mds_group netlists"
puts $out [format "%-36s %s" mode $mode]
puts $out [format "%-36s %s" corner $corner]
puts $out [format "%-36s %s" group_netlist $::env(GROUP_NETLIST)]
puts $out [format "%-36s %s" top_netlist $::env(TOP_NETLIST)]
foreach level {group top} {
  if {$level in $bare} {
    puts $out [format "%-36s %s" ${level}_spef "no parasitics, estimate"]
  } else {
    puts $out [format "%-36s %s" ${level}_spef $::env([string toupper $level]_SPEF)]
  }
}
puts $out ""
foreach entry $figures {
  lassign $entry name value bound verdict
  puts $out [format "%-36s %10s  %-12s %s" $name $value $bound $verdict]
}
puts $out ""
if {[llength $misses]} {
  puts $out "result FAIL: [join $misses {, }]"
} elseif {$corner eq "typical"} {
  puts $out "result reported only at the typical corner"
} elseif {[llength $bare]} {
  puts $out "result pass as an estimate, without parasitics of $bare"
} else {
  puts $out "result pass"
}
close $out

puts "flat_timing: $mode $corner written to $::env(FIGURES)"
if {[llength $misses]} {
  puts stderr "flat_timing: FAIL: [join $misses {, }]"
  exit 1
}
exit 0
