# ----------------------------------------------------------------------------
# top_clock_trunk.tcl  Hand-built core_clk trunks along the strip
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_count    8
set repeater_span 500.0

# ============================================================================
# Geometry
# ============================================================================

set core      [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set centre_x  [expr {$core_left + $core_width / 2}]

set partitions {}
set band_bottom 0.0
set sram_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "mds_group"} {
    lappend partitions $inst
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
  }
}

# Both trunks run at mid height of the free band between the partitions
# and the SRAMs, 20 um apart
set trunk_y     [expr {($band_bottom + $sram_bottom) / 2}]
set register_y  [expr {$trunk_y + 10.0}]
set partition_y [expr {$trunk_y - 10.0}]
set driver_y    [expr {$band_bottom + 4.0}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set driver_y [expr {max($driver_y, [$box yMax] / double($dbu) + 4.0)}]
  }
}

utl::info FLW 970 [format "Trunks at y %.1f and %.1f um, leaves every %.1f um" \
  $register_y $partition_y [expr {$core_width / $leaf_count}]]

# ============================================================================
# Buffer placement
# ============================================================================

set trunk_insts {}
set trunk_nets  {}

# place_trunk_buffer NAME INPUT X Y: a trunk buffer at X Y (um) driven by
# INPUT; returns its output net
proc place_trunk_buffer {name input x y} {
  upvar 1 block block dbu dbu trunk_master trunk_master trunk_insts trunk_insts trunk_nets trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set half [expr {[$trunk_master getWidth] / 2}]
  $inst setLocation [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  lappend trunk_nets $output
  return $output
}

# branch_to NAME INPUT X0 X1 Y: repeaters from X0 to X1 at height Y, no
# further apart than the repeater span; returns the last output net
proc branch_to {name input x0 x1 y} {
  upvar 1 block block dbu dbu trunk_master trunk_master trunk_insts trunk_insts trunk_nets trunk_nets repeater_span repeater_span
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $repeater_span - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set net [place_trunk_buffer ${name}_$step $net $x $y]
  }
  return $net
}

# ============================================================================
# Register trunk
# ============================================================================

# The mux stands at the port, so that both trunks start at one point
set mux [$block findInst u_clock_reset.u_core_clock_mux.u_mux]
set core_root [$block findNet core_clk_root]
set sinks [lmap iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {[$port_box yMin] / double($dbu)}]
$mux setLocation [expr {round(($port_x - 10.0) * $dbu)}] [expr {round(($port_y - 12.0) * $dbu)}]
$mux setPlacementStatus PLACED

set root [place_trunk_buffer core_trunk_root $core_root $centre_x $register_y]
set leaf_ends {}
set quarter [expr {$core_width / 4}]
set eighth  [expr {$core_width / 8}]
set sixteenth [expr {$core_width / 16}]
foreach side {0 1} {
  set x1 [expr {$centre_x + ($side ? $quarter : -$quarter)}]
  set level1 [branch_to core_trunk_$side $root $centre_x $x1 $register_y]
  foreach half {0 1} {
    set x2 [expr {$x1 + ($half ? $eighth : -$eighth)}]
    set level2 [branch_to core_trunk_$side$half $level1 $x1 $x2 $register_y]
    foreach end {0 1} {
      set x3 [expr {$x2 + ($end ? $sixteenth : -$sixteenth)}]
      set leaf [branch_to core_trunk_$side$half$end $level2 $x2 $x3 $register_y]
      lappend leaf_ends [list $x3 $leaf]
    }
  }
}

# ============================================================================
# Sinks to the leaves
# ============================================================================

set leaf_width [expr {$core_width / $leaf_count}]

# leaf_of X: index of the leaf whose stretch of the band holds X (um)
proc leaf_of {x} {
  upvar 1 core_left core_left leaf_width leaf_width leaf_count leaf_count
  return [expr {min($leaf_count - 1, max(0, int(($x - $core_left) / $leaf_width)))}]
}

# Registers and SRAMs go to the leaf over them. A clock gate whose
# registers lie under several leaves is cloned once for each of them and
# placed among its own registers; the tree builder clones and moves such
# gates anyway, and would otherwise take them away from their leaf.
set leaf_sinks {}
set clones 0
set cluster_size 8
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    set box [$inst getBBox]
    dict lappend leaf_sinks [leaf_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]],registers $iterm
    continue
  }

  set gated_net [$gated getNet]
  set groups {}
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups [leaf_of $x] [list $load $x $y]
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {leaf members} $groups {list $leaf [llength $members]}]]] 0]

  dict for {leaf members} $groups {
    if {$leaf == $largest} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_leaf$leaf]
      set net [odb::dbNet_create $block [$gated_net getName]_leaf$leaf]
      $net setSigType CLOCK
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $net
      }
      incr clones
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    # The tree builder leaves a gate of one register without a tree, so
    # such a gate hangs on the leaf's register net, one level further down
    set kind [expr {[llength $members] == 1 ? "registers" : "gates"}]
    set clock [$gate findITerm [[$iterm getMTerm] getName]]
    dict lappend leaf_sinks $leaf,$kind $clock
  }
}
utl::info FLW 975 "$clones clock gates cloned to keep each gate under one leaf"

# Each leaf feeds its clock gates at once and its registers and SRAMs
# through a delay chain, because a gated register sits behind the gate and
# the gate's own tree. A leaf of 32 registers or fewer gets a tree one level
# shallower, 0.25 ns sooner at the slow corner, and two more buffers.
# A leaf of fewer registers than one cluster gets no tree at all, and two
# more buffers again. Such registers used to join the next leaf inward,
# which on run t14 left two reset release registers 780 um from that
# leaf's buffer, at a clock slew of 192 ps against 150.
set register_delay_buffers $::env(TOP_TRUNK_REGISTER_DELAY)
set small_leaf             32
set small_leaf_buffers     2
set tiny_leaf_buffers      2
set leaf_nets {}
foreach end $leaf_ends {
  lassign $end x leaf
  set index [lsearch $leaf_ends $end]
  foreach kind {gates registers} {
    if {![dict exists $leaf_sinks $index,$kind]} continue
    set count [llength [dict get $leaf_sinks $index,$kind]]
    if {$kind eq "gates"} {
      set stages 1
    } elseif {$count < $cluster_size} {
      set stages [expr {1 + $register_delay_buffers + $small_leaf_buffers + $tiny_leaf_buffers}]
    } elseif {$count <= $small_leaf} {
      set stages [expr {1 + $register_delay_buffers + $small_leaf_buffers}]
    } else {
      set stages [expr {1 + $register_delay_buffers}]
    }
    set net $leaf
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set net [place_trunk_buffer core_${kind}_${index}_$stage $net $x $register_y]
    }
    foreach iterm [dict get $leaf_sinks $index,$kind] {
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
}
utl::info FLW 971 "[llength $sinks] core_clk_root sinks moved to [llength $leaf_nets] leaf nets"

# ============================================================================
# Partition trunk
# ============================================================================

# The partition pins are driven ahead of the clock mux, as the RTL has it,
# by a copy of the register trunk down to the eighth points. From there
# each branch runs to its pin. The pin driver's delay chain stands in for
# the top's leaf tree, so that the partition's own read tree ends level
# with the top's registers.
set pin_delay_buffers $::env(TOP_TRUNK_PIN_DELAY)
set port_net [$block findNet core_clk]
set pins {}
foreach partition $partitions {
  set pin [$partition findITerm core_clk]
  $pin disconnect
  set box [$pin getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $pin]
}

set driven 0
set root [place_trunk_buffer core_branch_root $port_net $centre_x $partition_y]
foreach side {0 1} {
  set x1 [expr {$centre_x + ($side ? $quarter : -$quarter)}]
  set level1 [branch_to core_branch_$side $root $centre_x $x1 $partition_y]
  foreach half {0 1} {
    set x2 [expr {$x1 + ($half ? $eighth : -$eighth)}]
    set level2 [branch_to core_branch_$side$half $level1 $x1 $x2 $partition_y]
    foreach entry $pins {
      lassign $entry pin_x pin
      if {abs($pin_x - $x2) > $eighth / 2} continue
      set net [branch_to core_branch_$side${half}_leaf $level2 $x2 $pin_x $partition_y]
      for {set extra 1} {$extra <= $pin_delay_buffers} {incr extra} {
        set net [place_trunk_buffer core_branch_$side${half}_delay_$extra $net $pin_x $driver_y]
      }
      set net [place_trunk_buffer core_branch_$side${half}_pin $net $pin_x $driver_y]
      $pin connect $net
      incr driven
    }
  }
}

if {$driven != [llength $pins]} {
  utl::error FLW 974 "Partition trunk reaches $driven of [llength $pins] core_clk pins"
}

# ============================================================================
# Ring clock mux, one copy a leaf
# ============================================================================

# The ring clock reaches registers along the whole band: the read address
# registers over each partition, the ring node and the log SRAMs' read
# side. The tree builder clones a clock mux whose sinks lie far apart, and
# builds a tree below the clone only if it finds the clone's net. On run
# t10 it found it through scan_clk. On t12 the clone's scan input lay
# behind the ring's scan delay cells, which it skips as nets of one sink,
# so 147 ring registers hung on repair buffers with no tree (fanout 61,
# clock slew 352 ps, ring_clk port skew 1.664 ns). The mux is therefore
# copied here once for each leaf that holds its loads, as the clock gates
# are above, and every copy's net is given to the tree builder below.
set ring_mux [$block findInst u_clock_reset.u_ring_clock_mux.u_mux]
if {$ring_mux eq "NULL"} {
  utl::error FLW 981 "no ring clock mux"
}
set ring_root [[$ring_mux findITerm X] getNet]
set groups {}
foreach load [$ring_root getITerms] {
  if {![$load isInputSignal]} continue
  set box [[$load getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend groups [leaf_of $x] [list $load $x $y]
}
lassign [$ring_mux getLocation] mux_x mux_y
set home [leaf_of [expr {$mux_x / double($dbu)}]]
# The ring's scan delay line, first cell first
set ring_delay {}
for {set stage 0} {[set cell [$block findInst "u_clock_reset.g_ring_scan_delay\\\[$stage\\\].u_delay_cell.u_cell"]] ne "NULL"} {incr stage} {
  lappend ring_delay $cell
}
if {[llength $ring_delay] == 0} {
  utl::error FLW 982 "no ring scan delay cell"
}
set copies 0
dict for {leaf members} $groups {
  if {$leaf == $home} continue
  set delay_copies {}
  set copy [odb::dbInst_create $block [$ring_mux getMaster] [$ring_mux getName]_leaf$leaf]
  set net [odb::dbNet_create $block [$ring_root getName]_leaf$leaf]
  $net setSigType CLOCK
  foreach pin [$ring_mux getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
  }
  [$copy findITerm X] connect $net
  # Each copy takes scan_clk through delay cells of its own beside it, so
  # that the delay line drives only its mux and the scan_clk tree reaches
  # each leaf's delay line as one of its sinks
  set scan_net [[[lindex $ring_delay 0] findITerm A] getNet]
  set previous $scan_net
  foreach cell $ring_delay stage {0 1 2 3 4 5 6 7} {
    if {$cell eq ""} break
    set delay [odb::dbInst_create $block [$cell getMaster] [$cell getName]_leaf$leaf]
    [$delay findITerm A] connect $previous
    set tap [odb::dbNet_create $block ring_scan_delay_leaf${leaf}_$stage]
    $tap setSigType CLOCK
    [$delay findITerm X] connect $tap
    set previous $tap
    lappend delay_copies $delay
  }
  [$copy findITerm A1] disconnect
  [$copy findITerm A1] connect $previous
  foreach member $members {
    set load [lindex $member 0]
    $load disconnect
    $load connect $net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  foreach delay $delay_copies {
    $delay setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $delay setPlacementStatus PLACED
  }
  incr copies
}
utl::info FLW 980 "ring clock mux copied for $copies more leaves"

# ============================================================================
# Legal sites and kept trunk
# ============================================================================

# Timing repair and later legalization must leave the trunk as built, so
# its buffers are fixed and its nets kept
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
foreach net $trunk_nets {
  if {$net in $leaf_nets} continue
  $net setDoNotTouch 1
}
utl::info FLW 972 "[llength $trunk_insts] trunk buffers placed"

# ============================================================================
# Nets for the tree builder
# ============================================================================

# The tree builder is given every clock net below the ports except the
# trunks, so that it leaves the trunks alone and still builds the ring,
# scan, group and gated trees as it would unasked.
set clock_nets $leaf_nets
set queue {}
foreach port {core_clk ring_clk scan_clk grp_clk0 grp_clk1 grp_clk2 grp_clk3} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
lappend queue {*}$leaf_nets
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net in $seen} continue
  lappend seen $net
  if {$net ni $trunk_nets && $net ne $port_net && $net ne $core_root} {
    if {$net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set names [lmap net $clock_nets {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $names " "]]]
utl::info FLW 973 "[llength $names] clock nets given to the tree builder"
