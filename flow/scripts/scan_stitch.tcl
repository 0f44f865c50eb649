# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock tree and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock tree of every scan flop
# ============================================================================

# The root of a tree is the port or the clock mux that feeds it. Buffers,
# delay cells and clock gates are passed through, so gated branches stay on
# their tree.
proc ::scan_tree_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_*   { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*     -
      sg13g2_dlygate*  { set net [[$inst findITerm A] getNet] }
      default          { return [$inst getName] }
    }
  }
  return "unclocked"
}

set trees {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set root [scan_tree_root [[$inst findITerm CLK] getNet]]
  dict lappend trees $root $inst
}
if {[dict exists $trees unclocked]} {
  utl::error FLW 930 "[llength [dict get $trees unclocked]] scan flops have no clock"
}

# ============================================================================
# Order by location
# ============================================================================

# Bands of 30 um from the north edge down, walked east and west in turn.
set band [expr {30 * $dbu}]
set top  [[$block getCoreArea] yMax]
set order {}
set sizes [lmap root [dict keys $trees] { list $root [llength [dict get $trees $root]] }]
foreach root [lmap item [lsort -integer -decreasing -index 1 $sizes] { lindex $item 0 }] {
  set keyed {}
  foreach inst [dict get $trees $root] {
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $root]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $item 2 3]
  }
}

# ============================================================================
# Chains of equal length
# ============================================================================

set ports  $::env(SCAN_CHAINS)
set count  [llength $ports]
set total  [llength $order]
set chains {}
for {set c 0} {$c < $count} {incr c} {
  set first [expr {$c * $total / $count}]
  set last  [expr {($c + 1) * $total / $count - 1}]
  set chain [lrange $order $first $last]

  # A chain must not end on a synchronizer's first stage, whose output may
  # still be settling when it is shifted out. Swap in the nearest flop of
  # the same tree instead.
  set end [expr {[llength $chain] - 1}]
  lassign [lindex $chain $end] end_inst end_root
  if {[string match *stage1_q* [$end_inst getName]]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $chain $k] inst root
      if {$root eq $end_root && ![string match *stage1_q* [$inst getName]]} {
        set chain [lreplace $chain $k $k [lindex $chain $end]]
        set chain [lreplace $chain $end $end [list $inst $root]]
        break
      }
    }
  }
  lappend chains $chain
}

# ============================================================================
# Connections
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 933 "scan_en drives nothing"
}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc ::scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report {}
set lockups 0
foreach chain $chains port $ports {
  set scan_in  [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 931 "scan_in\[$port\] or scan_out\[$port\] is not a port"
  }

  # Chain input
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $source
  }
  set previous_root ""
  set previous_inst ""
  set index 0
  foreach item $chain {
    lassign $item inst root
    [$inst findITerm SCE] connect $scan_enable

    # A lockup latch, open while the launching clock is low, holds the bit
    # for half a cycle where the chain changes tree.
    if {$previous_root ne "" && $root ne $previous_root} {
      set name  "scan_lockup_${port}_$index"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_reset_b"]
      set out   [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $out
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set source $out
      incr lockups
      lappend report "  lockup $name from $previous_root to $root"
    }

    [$inst findITerm SCD] connect $source
    set source [scan_net_of [$inst findITerm Q] "scan_chain_${port}_$index"]
    set previous_root $root
    set previous_inst $inst
    incr index
  }

  # Chain output: drop the tie that held the port in the RTL
  set held [$scan_out getNet]
  if {$held ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$held getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] &&
          [llength [$held getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$held getITerms]] == 0 && [llength [$held getBTerms]] == 0} {
      odb::dbNet_destroy $held
    }
  }
  $scan_out connect $source
  lappend report "chain $port: [llength $chain] flops, ends on [$previous_inst getName]"
}

global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
utl::info FLW 932 "[llength $chains] chains of $total flops, $lockups lockup latches, trees: [dict keys $trees]"
