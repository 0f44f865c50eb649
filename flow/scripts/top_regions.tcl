# ----------------------------------------------------------------------------
# top_regions.tcl  Registers placed beside their fixed partners
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/check_macros.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Sample buses
# ============================================================================

# Each sample bit runs straight from its south pin to the partition pin
# above it. Run t5 put an input buffer on each in the band, 780 um up, so
# that 200 nets climbed the channels and ran along the 7.56 um strip under
# the partitions, where no track is free. The tap step gives each its
# buffer in the row under the partitions (top_south_row.tcl).
set feedthrough 0
foreach bterm [$block getBTerms] {
  if {![regexp {^samp[0-3]_} [$bterm getName]]} continue
  [$bterm getNet] setDoNotTouch 1
  incr feedthrough
}
utl::info FLW 952 "$feedthrough sample nets kept without buffers"

# ============================================================================
# Registers over each partition's north pins
# ============================================================================

# Registers that talk to one partition stand over its north-edge pins: the
# correlator's first intake stage and credit counter, the ring node's
# configuration copy and read address, and the group's stop and reset
# requests and status synchronizers. They are placed here, each as near
# the partition pin it reads or drives as the rows allow, and fixed for
# global placement (top_release.tcl frees them after it). Fences did not
# serve: the placer diverged on regions this small (GPL-0305, run f2).
set band_bottom [expr {([[[$block findInst u_group0] getBBox] yMax] / double($dbu)) + \
                       $::env(MACRO_KEEPOUT)}]
set core   [$block getCoreArea]
set margin [expr {int($::env(TOP_REGION_MARGIN) * $dbu)}]

# Rows whose y lies in [low, high) um, in the order given by the sign of
# step (lowest first for a positive one)
proc rows_between {low high step} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low * $dbu && [$box yMax] <= $high * $dbu} {
      lappend found [list [$box yMin] $row]
    }
  }
  set order [expr {$step > 0 ? "-increasing" : "-decreasing"}]
  set rows [lmap entry [lsort -integer $order -index 0 $found] { lindex $entry 1 }]
  if {[llength $rows] == 0} {
    utl::error FLW 955 "no row between $low and $high um"
  }
  return $rows
}

# Each entry {x inst} is placed in one of the rows, within x0 to x1 (DBU),
# in the free stretch nearest its x, and fixed. ::taken holds the stretches
# of each row already used, as a sorted list of {start end}.
set ::taken [dict create]

proc snap_to_site {row value} {
  set site   [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  expr {$origin + int(ceil(($value - $origin) / double($site))) * $site}
}

proc nearest_free {row x width x0 x1} {
  set site [[$row getSite] getWidth]
  set used [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
  set best ""
  set from $x0
  foreach stretch [concat $used [list [list $x1 $x1]]] {
    lassign $stretch start end
    set low  [snap_to_site $row $from]
    set high [expr {min($start, $x1) - $width}]
    if {$high >= $low} {
      set want [snap_to_site $row [expr {max($low, min($high, $x - $width / 2))}]]
      if {$want > $high} { set want [expr {$want - $site}] }
      if {$want >= $low && ($best eq "" || abs($want - $x) < abs($best - $x))} {
        set best $want
      }
    }
    set from [expr {max($from, $end)}]
  }
  return $best
}

# A pitch above 1 keeps that share of each register's width free beside it
# (rounded up to whole sites), for the gates and diodes that the later
# stages put next to it.
proc place_near {what entries rows x0 x1 {pitch 1}} {
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry x inst
    set site  [[[lindex $rows 0] getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set kept  [expr {int(ceil($width * $pitch / double($site))) * $site}]
    set best ""
    foreach row $rows {
      set start [nearest_free $row $x $kept $x0 $x1]
      if {$start eq ""} continue
      if {$best eq "" || abs($start - $x) < abs([lindex $best 1] - $x) - [[$row getSite] getWidth]} {
        set best [list $row $start]
      }
    }
    if {$best eq ""} {
      utl::error FLW 956 "no room left for the $what"
    }
    lassign $best row start
    $inst setOrient [$row getOrient]
    $inst setLocation $start [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set used [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
    dict set ::taken $row [lsort -integer -index 0 [lappend used [list $start [expr {$start + $kept}]]]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 954 [format "%d %s placed, x %.1f to %.1f" [llength $entries] $what \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

proc is_register {inst} {
  regexp {^sg13g2_(s?dfrbp|dllrq)} [[$inst getMaster] getName]
}

set band_rows [rows_between $band_bottom [expr {$band_bottom + $::env(TOP_REGION_HEIGHT)}] 1]

# The x where a cell wants to stand: its partition pin's, or the span's middle
proc wanted_x {inst partition middle} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $partition} {
        set box [$other getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $middle
}

for {set group 0} {$group < 4} {incr group} {
  set members [list \
    "^u_correlator/intake\\\[$group\\\]\\.(stage\\\[0\\\]|credits_used|ready)" \
    "^u_ring_node/(g_group_copy|read_address)\\\[$group\\\]\\." \
    "^u_clock_reset\\.(stop_req|grp_reset_req|u_group_ready_sync\\.\[a-z0-9_\]+|u_stop_ack_sync\\.\[a-z0-9_\]+|u_stop_done_sync\\.\[a-z0-9_\]+)\\\[$group\\\]"]
  set partition [$block findInst u_group$group]

  set low  1e12
  set high -1e12
  foreach iterm [$partition getITerms] {
    if {![regexp {^(evt_|rd_|stop_|grp_reset|group_ready|cfg_)} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set x0 [expr {max([$core xMin], int($low) - $margin)}]
  set x1 [expr {min([$core xMax], int($high) + $margin)}]
  set middle [expr {($low + $high) / 2}]

  set wanted {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $members {
      if {[regexp $pattern $name]} {
        lappend wanted [list [wanted_x $inst $partition $middle] $inst]
        break
      }
    }
  }
  if {[llength $wanted] == 0} {
    utl::error FLW 953 "no register of partition $group matches"
  }

  place_near "registers of partition $group" $wanted $band_rows $x0 $x1
}


# ============================================================================
# Registers beside the top SRAMs' pins
# ============================================================================

# An SRAM read takes about 5.3 ns of the 7.0 ns cycle at the slow corner,
# so the registers that an SRAM's data outputs load, and those that drive
# its inputs, stand in the rows right under its pin edge (run f2 left
# region_a's read registers 688 um from their pins, median).
set keepout $::env(MACRO_KEEPOUT)
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "mds_group"} continue
  set box [$sram getBBox]
  set wanted {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || [$inst getPlacementStatus] eq "FIRM" || ![is_register $inst]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lappend wanted [list $x $inst]
    }
  }
  set wanted [lsort -unique -index 1 $wanted]
  if {[llength $wanted] == 0} continue
  set top [expr {[$box yMin] / double($dbu) - $keepout}]
  set rows [rows_between [expr {$top - 40}] $top -1]
  set reach [expr {int($::env(TOP_REGION_MARGIN) * $dbu)}]
  place_near "registers at [$sram getName]" $wanted $rows \
    [expr {max([$core xMin], [$box xMin] - $reach)}] [expr {min([$core xMax], [$box xMax] + $reach)}]
}

# ============================================================================
# Record output under the record pins
# ============================================================================

# The record registers stand at the north centre under the record pins,
# since rec_ready leaves 4.2 ns inside the block
set record {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || ![regexp {^u_record_output\.} [$inst getName]]} continue
  lappend record $inst
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set half   [expr {int($::env(TOP_CENTRE_SPAN) * $dbu / 2)}]
set gap_x0 [expr {$middle - $half}]
set gap_x1 [expr {$middle + $half}]
set rows [rows_between [expr {[$core yMax] / double($dbu) - 60}] [expr {[$core yMax] / double($dbu)}] -1]
place_near "record output registers" [lmap inst $record { list $middle $inst }] $rows $gap_x0 $gap_x1

# ============================================================================
# Intake heads at the centre
# ============================================================================

# Each group's head register feeds the merge at the centre, and its buffer
# entries load it, so the heads are placed at the centre and draw the
# entries there. Otherwise the placer stretched group 0's entries and head
# 3.2 mm apart in one cycle (run f2). Packed solid, the heads and the
# closing test below (364 and 220 registers) left the densest pins of the
# top at their edges, up to 156 signal pins in a 20 x 20 um bin, where the
# detailed route after the antenna repair did not converge (run t32), so
# both keep a gap beside each register (TOP_REGISTER_PITCH).
set heads {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  if {![regexp {^u_correlator/intake\[[0-3]\]\.(head|head_present|head_frontier|marker_key)(\[|\$)} \
          [string map {\\ {}} [$inst getName]]]} continue
  lappend heads [list $middle $inst]
}
set head_top [expr {$band_bottom + $::env(TOP_REGION_HEIGHT) + $::env(TOP_HEAD_HEIGHT)}]
set rows [rows_between [expr {$band_bottom + $::env(TOP_REGION_HEIGHT)}] $head_top 1]
set half [expr {int($::env(TOP_HEAD_SPAN) * $dbu / 2)}]
place_near "intake head registers" $heads $rows [expr {$middle - $half}] [expr {$middle + $half}] \
  $::env(TOP_REGISTER_PITCH)

# ============================================================================
# Closing test east of region A
# ============================================================================

# The closing test compares the head's end with each group's watermark. Its
# registers (the four groups' watermarks and membership, the head's and the
# last write's end, the test's load flags) have few nets to the rest of
# the merger, so the placer pushed them as one cluster west of region A,
# 1 mm from the head register and the read data (x 650 to 930 um in run
# t29), and every net between them ran under region A, where global route
# then overflowed by 1,025 tracks. They are placed east of region A, where
# the band has its full height, and fixed for global placement (trial
# t30a: no overflow under region A).
set region_a ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match */u_region_a/* [$inst getName]]} {
    set region_a $inst
  }
}
if {$region_a eq ""} {
  utl::error FLW 959 "no region A SRAM"
}
set closing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || ![is_register $inst]} continue
  if {![regexp {^u_region_merger/(group_state\[[0-3]\]\.|closing\[[0-3]\]\.|head_end\[|written_end\[)} \
          [string map {\\ {}} [$inst getName]]]} continue
  lappend closing $inst
}
set x0 [expr {[[$region_a getBBox] xMax] + \
              int(($::env(MACRO_KEEPOUT) + $::env(TOP_SRAM_POCKET)) * $dbu)}]
set x1 [expr {$x0 + int($::env(TOP_CLOSING_SPAN) * $dbu)}]
set rows [rows_between $head_top [expr {[$core yMax] / double($dbu) - 60}] 1]
set middle [expr {($x0 + $x1) / 2}]
place_near "closing test registers" [lmap inst $closing { list $middle $inst }] $rows $x0 $x1 \
  $::env(TOP_REGISTER_PITCH)
