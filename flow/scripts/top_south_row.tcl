# ----------------------------------------------------------------------------
# top_south_row.tcl  Row under the partitions and the sample inputs' buffers
# ----------------------------------------------------------------------------

# The sign-off wants a buffer at each port that switches. Runs t6 to t16e
# had none on the 100 sample inputs: the partitions stood on the core's
# south edge with no row under them, and run t5, which buffered them in the
# band 780 um up, sent 200 nets up the channels and along the strip under
# the partitions. The core now starts one row lower (y 3.78 um) and the
# partitions stand two tracks above that row (y 8.40 um), so that its upper
# rail keeps 0.62 um from their edge. The row is laid here, after the grid:
# the grid's TopMetal1 can reach no rail under the partitions, and the
# generator stops on that (PDN-0179). Its rails are drawn here instead:
# the upper one (VDD) meets the channels' own lowest rail, and the lower one
# (VSS) gets, in each channel, a copy of the via stack (and its fill patch)
# that joins the channel's VSS stripe to the channel's first VSS rail, with
# the stripe drawn down to it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set rows       [$block getRows]
set site       [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mds_group"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set south [tcl::mathfunc::min {*}[lmap box $partitions { lindex $box 1 }]]
set row_y [$core yMin]
if {$row_y + $row_height > $south} {
  utl::error FLW 960 "no room for a row under the partitions (core from [expr {$row_y / double($dbu)}] um,\
    partitions from [expr {$south / double($dbu)}] um)"
}
foreach row $rows {
  if {[[$row getBBox] yMin] < $row_y + $row_height} {
    utl::error FLW 964 "row [$row getName] already stands at the core's south edge"
  }
}

# ============================================================================
# Row
# ============================================================================

set row_x [expr {[$core xMin] + int(ceil(double([lindex $partitions 0 0] - [$core xMin]) / $site_width)) * $site_width}]
set sites [expr {([lindex $partitions end 2] - $row_x) / $site_width}]
set row_end [expr {$row_x + $sites * $site_width}]
odb::dbRow_create $block south_row $site $row_x $row_y R0 HORIZONTAL $sites $site_width

# ============================================================================
# Rails
# ============================================================================

# Metal1 rails as wide as the grid's followpins: VSS along the row's south
# edge, VDD along its north edge (orientation R0)
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set half   [expr {int(0.22 * $dbu)}]
foreach {net_name y} [list VSS $row_y VDD [expr {$row_y + $row_height}]] {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal1 $row_x [expr {$y - $half}] $row_end [expr {$y + $half}] FOLLOWPIN
}

# ============================================================================
# VSS stacks in the channels
# ============================================================================

set vss       [$block findNet VSS]
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set stacks 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x0 [lindex $west 2]
  set x1 [lindex $east 0]
  # The channel's lowest VSS stripe on TopMetal1
  set stripe ""
  foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal1} continue
      if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1} continue
      if {$stripe eq "" || [$sbox yMin] < [$stripe yMin]} {
        set stripe $sbox
        set stripe_wire $swire
      }
    }
  }
  if {$stripe eq ""} {
    utl::error FLW 965 "no VSS stripe in the channel at x [expr {$x0 / double($dbu)}] um"
  }
  # Its first via stack: the vias inside the stripe's width at its lowest rail
  set lowest ""
  set stack {}
  foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      lassign [$sbox getViaXY] vx vy
      if {$vx < [$stripe xMin] || $vx > [$stripe xMax] || $vy < [$stripe yMin]} continue
      if {$lowest eq "" || $vy < $lowest} {
        set lowest $vy
        set stack {}
      }
      if {$vy == $lowest} {
        lappend stack [list $swire $sbox $vx]
      }
    }
  }
  if {[llength $stack] == 0} {
    utl::error FLW 966 "no via stack on the VSS stripe at x [expr {[$stripe xMin] / double($dbu)}] um"
  }
  set shift [expr {$lowest - $row_y}]
  foreach entry $stack {
    lassign $entry swire sbox vx
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    odb::dbSBox_create $swire $via $vx $row_y [$sbox getWireShapeType]
  }
  # and the stack's fill patches (Metal5, for its minimum area)
  foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] in [list $metal1 $topmetal1]} continue
      if {[$sbox xMin] < [$stripe xMin] || [$sbox xMax] > [$stripe xMax]} continue
      if {[$sbox yMin] > $lowest || [$sbox yMax] < $lowest} continue
      odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] - $shift}] \
        [$sbox xMax] [expr {[$sbox yMax] - $shift}] [$sbox getWireShapeType]
    }
  }
  odb::dbSBox_create $stripe_wire $topmetal1 [$stripe xMin] [expr {[$stripe yMin] - $shift}] \
    [$stripe xMax] [expr {[$stripe yMin] + 1}] STRIPE
  incr stacks
}
utl::info FLW 967 "south row at [expr {$row_y / double($dbu)}] um, its VSS rail joined in $stacks channels"

# ============================================================================
# Sample input buffers
# ============================================================================

# Each sample port gets an sg13g2_buf_2 straight under the partition pin
# that it feeds (the pins stand 2.88 um apart, the buffer is 2.4 wide). The
# buffers are locked, so that the release of the placed registers after
# global placement passes them, and they and both nets are kept from
# repair. The pins under them (top_pins.tcl) keep each net a few microns
# long.
set master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_width [$master getWidth]
set group_master [[$block findInst u_group0] getMaster]
set wanted {}
foreach bterm [$block getBTerms] {
  if {![regexp {^samp[0-3]_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getInst] getMaster] ne $group_master} {
    utl::error FLW 961 "sample port [$bterm getName] does not drive one partition pin alone"
  }
  set box [[lindex $sinks 0] getBBox]
  lappend wanted [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm [lindex $sinks 0]]
}

set buffers 0
set next_free $row_x
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry pin_x bterm sink
  set net  [$bterm getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  set x [expr {$row_x + int(round(double($pin_x - $buffer_width / 2 - $row_x) / $site_width)) * $site_width}]
  set x [expr {max($x, $next_free)}]
  set next_free [expr {$x + $buffer_width}]

  set buffer   [odb::dbInst_create $block $master sample_buffer_$name]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $net setDoNotTouch 0
  $sink disconnect
  $sink connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setOrient R0
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus LOCKED
  $net setDoNotTouch 1
  $buffered setDoNotTouch 1
  incr buffers
}
if {$buffers != 100} {
  utl::error FLW 962 "$buffers sample buffers placed, 100 expected"
}

# Hard placement blockages over the rest of the row keep other cells out.
# One over the buffers too fails the detailed placer's check that they
# stand in rows (DPL-0004). The gaps between neighbouring buffers (0.48 um)
# stay open for filler cells: t20r, blocked there too, had no filler
# between them, and the kit's deck found 80 pSD.b notches (0.31 um) in
# those gaps.
set min_blocked [expr {int(10.0 * $dbu)}]
set gap_x $row_x
set blockages 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [lmap inst [$block getInsts] { if {![string match sample_buffer_* [$inst getName]]} continue; set inst }]] {
  set box [$inst getBBox]
  if {[$box xMin] - $gap_x >= $min_blocked} {
    odb::dbBlockage_create $block $gap_x $row_y [$box xMin] [expr {$row_y + $row_height}]
    incr blockages
  }
  set gap_x [$box xMax]
}
if {$row_end > $gap_x} {
  odb::dbBlockage_create $block $gap_x $row_y $row_end [expr {$row_y + $row_height}]
  incr blockages
}
global_connect
foreach inst [$block getInsts] {
  if {[string match sample_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 963 "$buffers sample buffers in the south row, $blockages placement blockages between them"

source $::env(FLOW_SCRIPTS)/check_supply.tcl
