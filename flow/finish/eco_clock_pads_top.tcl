# ----------------------------------------------------------------------------
# eco_clock_pads_top.tcl  Clock delay pads on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {*_pad_[0-9]*} [$inst getName]]} {
    utl::info FLW 942 "pads already in the database"
    exit
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ECO_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# The round of the ECO stage that follows removes every signal wire and
# routes the block again, so the pads are timed with placement estimates,
# as the tree was built
estimate_parasitics -placement

# Clock pins of a clock's registers, or of its macros alone (1), or both (2)
proc sink_arrivals {clock {macros 0}} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {$macros < 2 && [[[$iterm getInst] getMaster] isBlock] != $macros} continue
    # A macro's pins are all listed with any of its clocks
    if {$clock ni [lmap reaching [get_property $pin clocks] { get_full_name $reaching }]} continue
    dict set found $pin [get_property $pin arrival_max_rise]
  }
  return $found
}

set delay_cell  sg13g2_dlygate4sd3_1
set buffer_cell sg13g2_buf_2
set leaf_cell   sg13g2_buf_16
set padded 0

# ============================================================================
# ring_clk leaves
# ============================================================================

# ring_clk leaves the clock controller through one scan mux for the gated
# registers and a copy of it for each ungated leaf. The copies drive one to
# three buffer levels and the gated branch six or more, so flat timing of
# t21e read 2.06 to 3.67 ns at slow (1.61 ns of skew, against 0.6). The
# registers of each leaf net get delay cells of their own, up to the
# latest leaf before the pads, in passes that time the tree again. The
# ring's registers cross to the other clocks through synchronizers only.
for {set pass 0} {$pass < 8} {incr pass} {
  set leaves [dict create]
  set latest [dict create]
  dict for {pin arrival} [sink_arrivals ring_clk 2] {
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend leaves $net $pin
    if {![dict exists $latest $net] || $arrival > [dict get $latest $net]} {
      dict set latest $net $arrival
    }
  }
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }
  utl::info FLW 943 [format "ring_clk pass %d: %d leaf nets, latest registers %.3f to %.3f ns" \
    $pass [dict size $latest] [tcl::mathfunc::min {*}[dict values $latest]] \
    [tcl::mathfunc::max {*}[dict values $latest]]]
  set inserted 0
  dict for {net arrival} $latest {
    set pad [expr {$target - $arrival}]
    if {$pad < 0.1} continue
    set buffer ring_pad_$padded
    set loads  [dict get $leaves $net]
    # The first pad of a leaf drives its registers and is as strong as the
    # tree's own leaf buffers, and later passes go in front of it. In run
    # t26p a chain of buf_2 pads, the last one driving a leaf that spans
    # 450 um, gave 23 ring clock pins up to 275 ps of slew at typical.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    if {[string match *ring_pad_* [get_full_name $driver]]} {
      set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set cell  $buffer_cell
    } else {
      set cell  $leaf_cell
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net
    # A delay cell drives the buffer rather than the leaf's registers: in
    # run t25p one that drove seven clock pins gave them a slew of 485 ps
    # at typical, against 150
    if {$pad > 0.9} {
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
      set input  [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name ${buffer}_delay \
        -net_name ${buffer}_delay_net
    }
    incr padded
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}

# ============================================================================
# SRAM clock pins of core_clk
# ============================================================================

# Two SRAM clock pins hang on the first level of their leaf trees, 0.13 ns
# ahead of the earliest register (t21e), and set core_clk's flat skew. Each
# SRAM pin more than a buffer (about 0.1 ns) ahead of the top's earliest
# register gets buffers, so that it comes no later than that register,
# since an SRAM's clock must not be later than its capture registers. With
# a margin of 0.15 ns, t21p left u_log_high 0.116 ns ahead in placement
# estimates, and the flat skew at sign-off stayed 0.662 ns from 2.474 ns.
set first [tcl::mathfunc::min {*}[dict values [sink_arrivals core_clk]]]
set sram_pads 0
dict for {pin arrival} [sink_arrivals core_clk 1] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "mds_group"} continue
  for {set step 0} {$step < 4 && [get_property $pin arrival_max_rise] < $first - 0.1} {incr step} {
    set buffer sram_pad_$sram_pads
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
    incr sram_pads
    estimate_parasitics -placement
  }
  utl::info FLW 944 [format "%s: %.3f ns, now %.3f against the first register at %.3f" \
    [get_full_name $pin] $arrival [get_property $pin arrival_max_rise] $first]
}

utl::info FLW 945 "$padded ring_clk pads, $sram_pads SRAM clock pads"

# ============================================================================
# Pads legalized and routed
# ============================================================================

# The shift hold step that follows extracts this database, so the pads are
# routed here. The other cells are locked while the pads are legalized:
# in run t25b the neighbours that the legalizer moved left 599 nets whose
# wires no longer met their pins, and the extraction wrote a net without
# connections that the timer could not read (STA-1670).
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 946 "$rerouted nets of the pads routed again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_pads_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_pads_drc.rpt -verbose 1
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_pads_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_pads_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_drt.odb
