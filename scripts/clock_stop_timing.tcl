# ----------------------------------------------------------------------------
# clock_stop_timing.tcl  Group stop path and its clock gate checks
# ----------------------------------------------------------------------------

# A session that stops early leaves its reason in its output file, so no
# older figures stand in its place.
proc fail {text} {
  puts stderr "clock_stop_timing: FAIL: $text"
  if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
    set out [open $::env(FIGURES) w]
    puts $out "result FAIL: $text"
    close $out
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
set gate_cell  sg13g2_slgcp_1
set mux_cell   sg13g2_mux2_2

required {CORNER FIGURES GROUP_NETLIST GROUP_SPEF TOP_NETLIST TOP_SPEF}
set mode   func
set corner $::env(CORNER)

# ============================================================================
# Inputs
# ============================================================================

# Loaded as the flat level of reset_timing.tcl
switch $corner {
  slow    { set cell_pvt 1p08V_125C; set sram_pvt 1p08V_125C; set short slow }
  fast    { set cell_pvt 1p32V_m40C; set sram_pvt 1p32V_m55C; set short fast }
  typical { set cell_pvt 1p20V_25C;  set sram_pvt 1p20V_25C;  set short typ }
  default { fail "corner $corner is none of slow, fast, typical" }
}
set corner_name ${short}_$cell_pvt

# % stands for the sign-off's corner name in a SPEF path
set inputs {}
foreach name {GROUP_NETLIST GROUP_SPEF TOP_NETLIST TOP_SPEF} {
  dict set inputs [string tolower $name] [string map [list % $corner_name] $::env($name)]
}

set cell_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_lib [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries [list [file join $cell_lib sg13g2_stdcell_${short}_${cell_pvt}.lib]]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries [file join $sram_lib ${sram}_${short}_${sram_pvt}.lib]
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

read_verilog [dict get $inputs group_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch {link_design -no_black_boxes mds_top} message] || !$message} {
  fail "mds_top does not link, see the warnings of link_design"
}

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mds_group"} {
    fail "no instance $partition of mds_group in mds_top"
  }
  if {![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $partition/*]]} {
    fail "$partition is not linked to the mds_group netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF comes first, so that each partition's SPEF joins the
# boundary nets at the partition pins.
proc read_parasitics {} {
  global inputs partitions
  read_spef [dict get $inputs top_spef]
  foreach partition $partitions {
    read_spef -path $partition [dict get $inputs group_spef]
  }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $corner_name
set ::SIGNOFF_ROLE     $corner
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
cd $root
source [file join $root constraints mds_top.sdc]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# The SDC's port loads come after the parasitics, which the timer then
# ignores on those nets until the SPEF is read again.
read_parasitics

# Flat corrections of flat_timing.tcl. The partition's SDC cuts the scan
# clock input of its clock muxes, and the crossings through the partition
# pins are bounded by one grp_clk period, the sum of both levels' shares.
foreach partition $partitions {
  set muxes [get_cells -quiet $partition/*clock_mux*]
  if {![llength $muxes]} { fail "no clock mux found in $partition" }
  set_disable_timing -from A1 -to X $muxes
}
foreach partition $partitions {
  set outputs [get_pins "$partition/stop_ack $partition/group_ready $partition/stop_done $partition/rd_ack $partition/rd_data*"]
  set_max_delay $fast_period -ignore_clock_latency -through $outputs
  set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_n] -through [get_pins $partition/rst_n]
}

# Every driver with a load must have its wire from the SPEF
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

sta::worst_slack_cmd max

# ============================================================================
# Registers and gates of the stop path
# ============================================================================

# Gates and muxes between a clock pin and its port. The timer's fanin does
# not enter the clock network, so the walk follows the timing graph back
# along the edges that carry the same clock.
proc clock_cells {pin clock} {
  set found   {}
  set seen    {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set edges [[lindex [$current vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      set from [[$edge from] pin]
      set name [get_full_name $from]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {$clock ni [lmap item [get_property $from clocks] { get_full_name $item }]} continue
      lappend pending $from
      if {[$from is_top_level_port]} continue
      set cell [$from instance]
      if {[get_property $cell ref_name] in [list $::gate_cell $::mux_cell]} {
        dict set found [get_full_name $cell] $cell
      }
    }
    $edges finish
  }
  return [dict values $found]
}

# Scan inputs are left out, because scan_en is held low
proc data_pins {instance} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin lib_pin_name] in {SCD SCE RESET_B SET_B}} continue
    lappend pins $pin
  }
  if {![llength $pins]} { fail "[get_full_name $instance] on the stop path has no data input" }
  return $pins
}

proc enable_pin {gate} {
  set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GATE"]
  if {[llength $pin] != 1} { fail "[get_full_name $gate] has no GATE pin" }
  return $pin
}

# The path is walked back from the enable of each group's stop gate,
# through the data inputs of every register met and the enables of the
# gates that clock them, to the ring_clk registers that take the command.
set gates   {}
set muxes   {}
set pending {}
foreach partition $partitions {
  set stop_gates [get_cells -quiet -filter "ref_name == $gate_cell" $partition/*u_stop_gate*]
  if {![llength $stop_gates]} { fail "no stop gate ($gate_cell) found in $partition" }
  foreach gate $stop_gates {
    dict set gates [get_full_name $gate] [list role stop object $gate]
    lappend pending [enable_pin $gate]
  }
}

set registers {}
set starts    {}
set ports     {}
while {[llength $pending]} {
  set pending [lassign $pending pin]
  foreach source [get_fanin -to $pin -flat -startpoints_only] {
    if {[$source is_top_level_port]} {
      dict set ports [get_full_name $source] 1
      continue
    }
    set instance [$source instance]
    if {![llength [get_pins -quiet -of_objects $instance -filter "direction == input"]]} continue
    set name [get_full_name $instance]
    if {[dict exists $registers $name]} continue
    if {![get_property $source is_register_clock]} {
      fail "[get_full_name $source] starts a path on the stop path but is no register clock"
    }
    set clocks [lsort -unique [lmap clock [get_property $source clocks] { get_full_name $clock }]]
    if {[llength $clocks] != 1} { fail "$name on the stop path has the clocks {$clocks}, not one" }
    dict set registers $name [list clocks $clocks object $instance]

    foreach cell [clock_cells $source [lindex $clocks 0]] {
      set cell_name [get_full_name $cell]
      if {[get_property $cell ref_name] eq $mux_cell} {
        dict set muxes $cell_name $cell
      } elseif {![dict exists $gates $cell_name]} {
        dict set gates $cell_name [list role clock object $cell]
        lappend pending [enable_pin $cell]
      }
    }

    if {"ring_clk" in $clocks} {
      dict set starts $name $clocks
      continue
    }
    lappend pending {*}[data_pins $instance]
  }
}
if {![dict size $starts]} { fail "the stop path reaches no ring_clk register" }

# The gates' own clocks pass muxes too
dict for {name gate} $gates {
  set clock_pin [get_pins -of_objects [dict get $gate object] -filter "lib_pin_name == CLK"]
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  foreach cell [clock_cells $clock_pin $clock] {
    if {[get_property $cell ref_name] eq $mux_cell} { dict set muxes [get_full_name $cell] $cell }
  }
}

# ============================================================================
# Slack
# ============================================================================

proc ns {value} {
  if {$value eq ""} { return - }
  return [format %.3f $value]
}

# Worst path into a pin, as {slack start launch capture}, empty when none
proc worst_path {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set launch [get_property $end startpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_full_name $launch]}]
  set capture [get_full_name [$end target_clk]]
  return [list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] $launch $capture]
}

# Setup is judged at the slow corner, hold at the slow and the fast one
set judge_setup [expr {$corner eq "slow"}]
set judge_hold  [expr {$corner in {slow fast}}]
set misses {}

# Stages by launch clock, capture clock and kind of endpoint. A hold path
# that the SDC cuts (the crossings) counts as cut.
set stages {}
proc add_stage {kind pin name} {
  global stages misses judge_setup judge_hold
  set late  [worst_path $pin max]
  set early [worst_path $pin min]
  if {![llength $late]} { fail "$name has no setup path" }
  lassign $late slack start launch capture
  set key [list $launch $capture $kind]
  if {![dict exists $stages $key]} {
    dict set stages $key [dict create endpoints 0 setup {} hold {} cut 0]
  }
  set stage [dict get $stages $key]
  dict incr stage endpoints
  set worst [dict get $stage setup]
  if {![llength $worst] || $slack < [lindex $worst 0]} { dict set stage setup [list $slack $name $start] }
  if {$judge_setup && $slack < 0.0} { lappend misses "setup $name" }
  if {![llength $early]} {
    dict incr stage cut
  } else {
    lassign $early slack start
    set worst [dict get $stage hold]
    if {![llength $worst] || $slack < [lindex $worst 0]} { dict set stage hold [list $slack $name $start] }
    if {$judge_hold && $slack < 0.0} { lappend misses "hold $name" }
  }
  dict set stages $key $stage
}

# A regional reset register has its D tied high, so it starts the path
# without ending one.
set constant 0
dict for {name register} $registers {
  if {[dict exists $starts $name]} continue
  foreach pin [data_pins [dict get $register object]] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      continue
    }
    add_stage data $pin $name
  }
}

set cells {}
dict for {name gate} $gates {
  set pin [enable_pin [dict get $gate object]]
  add_stage gate $pin $name
  set setup [worst_path $pin max]
  set hold  [worst_path $pin min]
  set clock [lindex $setup 3]
  dict set cells $name [list kind gate role [dict get $gate role] clock $clock \
    setup [ns [lindex $setup 0]] setup_start [lindex $setup 1] \
    hold [ns [lindex $hold 0]] hold_start [lindex $hold 1]]
}

# A clock mux has no enable of its own. The timer infers a clock gating
# check on its select only while the select can change, so the select's
# constant value is given with whatever check the timer found.
dict for {name mux} $muxes {
  set select [get_pins -of_objects $mux -filter "lib_pin_name == S"]
  set value [sta::pin_sim_logic_value $select]
  set setup [worst_path $select max]
  set hold  [worst_path $select min]
  set clocks [lsort -unique [lmap clock [get_property [get_pins -of_objects $mux -filter "lib_pin_name == X"] clocks] {
    get_full_name $clock
  }]]
  dict set cells $name [list kind mux role clock clock [join $clocks ,] select $value \
    setup [ns [lindex $setup 0]] setup_start [lindex $setup 1] hold [ns [lindex $hold 0]] hold_start [lindex $hold 1]]
  foreach {side path judged} [list setup $setup $judge_setup hold $hold $judge_hold] {
    if {$judged && [llength $path] && [lindex $path 0] < 0.0} { lappend misses "$side $name" }
  }
}

# Inferred clock gating checks anywhere in the design
set inferred 0
foreach side {max min} {
  incr inferred [llength [find_timing_paths -path_group {{gated clock}} -path_delay $side -group_path_count 100000]]
}

# ============================================================================
# Figures
# ============================================================================

# One record a line, fields separated by tabs as key=value
proc record {out kind fields} {
  set line $kind
  foreach {key value} $fields {
    append line "\t$key=$value"
  }
  puts $out $line
}

set out [open $::env(FIGURES) w]
puts $out "clock stop path of mds_top with its four mds_group netlists (scripts/clock_stop_timing.tcl)"
dict for {name path} $inputs {
  record $out input [list name $name path $path]
}
record $out corner [list name $corner library $corner_name]
record $out tool [list name OpenSTA version [sta::version]]
dict for {name clocks} $starts {
  record $out start [list name $name clock [join $clocks ,]]
}
dict for {name value} $ports {
  record $out port [list name $name]
}
set counts {}
dict for {name register} $registers {
  dict incr counts [join [dict get $register clocks] ,]
}
dict for {clock count} $counts {
  record $out registers [list clock $clock count $count]
}
dict for {key stage} $stages {
  lassign $key launch capture kind
  lassign [dict get $stage setup] setup setup_end setup_start
  lassign [dict get $stage hold] hold hold_end hold_start
  if {$hold eq ""} {
    set hold_end -
    set hold_start -
  }
  record $out stage [list launch $launch capture $capture kind $kind endpoints [dict get $stage endpoints] \
    setup [ns $setup] setup_end $setup_end setup_start $setup_start \
    hold [ns $hold] hold_end $hold_end hold_start $hold_start cut [dict get $stage cut]]
}
dict for {name cell} $cells {
  set fields [list name $name]
  dict for {key value} $cell {
    lappend fields $key [expr {$value eq "" ? "-" : $value}]
  }
  record $out cell $fields
}
record $out constant [list count $constant]
record $out inferred [list count $inferred]
puts $out end
if {[llength $misses]} {
  puts $out "result FAIL: [llength $misses] misses, first [lrange $misses 0 2]"
} else {
  puts $out "result pass"
}
close $out

puts "clock_stop_timing: $corner: [dict size $registers] registers, [dict size $gates] gates, [dict size $muxes] muxes, written to $::env(FIGURES)"
exit [expr {[llength $misses] > 0}]
