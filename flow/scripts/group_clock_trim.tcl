# ----------------------------------------------------------------------------
# group_clock_trim.tcl  Latency padding trimmed from the grp_clk tree
# ----------------------------------------------------------------------------

# The tree builder pads the grp_clk branches that pass fewer clock gates
# with chains of delay buffers (delaybuf_*) up to the latency that it
# predicts for the gated branches, and it overshoots. In run r23 the padded
# registers came up to 0.33 ns after the latest unpadded register at this
# stage, and the insertion delay read 4.92 ns at sign-off. A delay buffer
# is therefore taken out while the latest register below it is later than
# the latest unpadded register, provided that the earliest register below
# it stays no earlier than the earliest of the clock. Arrivals are read at
# the slow corner, midway between early and late, as flat timing reads them.

# ============================================================================
# Clock arrivals
# ============================================================================

proc clock_active_edge {vertex} {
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

proc clock_arrival {pin edge clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne $clock} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    }
    $paths finish
  }
  if {[llength $times] != 2} { return "" }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e9}]
}

# Delay buffers on the clock path above an instance pin
proc clock_padding {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    if {[string match *delaybuf_* [$driver getName]]} { lappend found $driver }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set input [$driver findITerm CLK] }
      sg13g2_mux2_*  { set input [$driver findITerm A0] }
      default        { set input [$driver findITerm A] }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

# {arrival {delay buffers}} of each register of the clock
proc padded_registers {clock} {
  sta::worst_slack_cmd max
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set edge [clock_active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    set time [clock_arrival $pin $edge $clock]
    if {$time eq ""} continue
    lappend registers [list $time [clock_padding [sta::sta_to_db_pin $pin]]]
  }
  return $registers
}

# ============================================================================
# Reference from the built tree
# ============================================================================

set registers [padded_registers grp_clk]
set earliest  [tcl::mathfunc::min {*}[lmap register $registers { lindex $register 0 }]]
set unpadded  [lmap register $registers {
  if {[llength [lindex $register 1]]} continue
  lindex $register 0
}]
if {![llength $unpadded]} {
  utl::error FLW 969 "every grp_clk register is below a delay buffer"
}
set reference [tcl::mathfunc::max {*}$unpadded]

# ============================================================================
# Trimming rounds
# ============================================================================

set removed 0
for {set round 1} {$round <= 50} {incr round} {
  # Earliest and latest register below each delay buffer
  set below [dict create]
  set index 0
  foreach register $registers {
    lassign $register time buffers
    foreach buffer $buffers {
      lassign [list $time $time {}] early late members
      if {[dict exists $below $buffer]} {
        lassign [dict get $below $buffer] early late members
      }
      lappend members $index
      dict set below $buffer [list [expr {min($early, $time)}] [expr {max($late, $time)}] $members]
    }
    incr index
  }

  # Buffers whose branch is late, with the room to move it
  set candidates {}
  dict for {buffer figures} $below {
    lassign $figures early late members
    set name [$buffer getName]
    set step [expr {[clock_arrival [get_pins $name/X] rise grp_clk] -
                    [clock_arrival [get_pins $name/A] rise grp_clk]}]
    if {$late > $reference && $early - $step >= $earliest} {
      lappend candidates [list [llength $members] $buffer $members]
    }
  }

  # One buffer a branch each round, the one nearest the root first
  set taken [dict create]
  set count 0
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate size buffer members
    if {[dict exists $taken [lindex $members 0]]} continue
    foreach member $members {
      dict set taken $member 1
    }

    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr count
  }
  if {$count == 0} break
  incr removed $count
  estimate_parasitics -placement
  set registers [padded_registers grp_clk]
}
set latest [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 0 }]]
utl::info FLW 968 [format "%d grp_clk delay buffers removed, registers %.3f to %.3f ns, latest unpadded %.3f ns" \
  $removed $earliest $latest $reference]
