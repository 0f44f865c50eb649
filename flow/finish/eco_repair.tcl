# ----------------------------------------------------------------------------
# eco_repair.tcl  Setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# A run stopped in a round can restart there from the database that the
# round before it wrote, with ECO_FIRST_ROUND set to the stopped round
set first_round $::env(ECO_FIRST_ROUND)
if {$first_round > 0} {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_2_drt.odb 5_1_grt.sdc
}
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set out   [open $::env(REPORTS_DIR)/5_4_eco_figures.txt [expr {$first_round > 0 ? "a" : "w"}]]
define_process_corner -ext_model_index 0 rcx

# ============================================================================
# Rounds of repair and routing
# ============================================================================

# Each round times the routed block with extracted parasitics, repairs it
# and routes it again. The SRAM inputs need about 1 ns of hold at the slow
# corner, and their misses show only with extracted parasitics.
set delay_cell  sg13g2_dlygate4sd3_1
set pin_buffer_cell sg13g2_buf_4
set delay_ns    0.5
set hold_target 0.1
set rounds      $::env(ECO_ROUNDS)

# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. With both corners in the
# session, extract_parasitics left the slow corner 1.7 ns better than
# sign-off on run r12. Each corner now reads its own scaled copy of the
# extraction, which gave sign-off's slow setup slack to the picosecond.
set rc_scale [dict create slow 1.12 fast 0.88 typ 1.0]
# A round that has extracted in this session writes the file first
proc read_corner_parasitics {stem {written 0}} {
  if {!$written} {
    write_spef $stem.spef
  }
  foreach corner $::env(CORNERS) {
    set scale [dict get $::rc_scale $corner]
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Drivers on a path that misses setup whose wire is long for them. The
# top's timing repair leaves out rebuffering (SETUP_MOVE_SEQUENCE) and
# sizes a cell only within its footprint, so a gate with no larger twin
# keeps the wire that placement gave it. Run t16's worst correlator path
# at sign-off had a nand3_1 on 142 fF (1.54 ns) and an a22oi_1 on 145 fF
# (1.50 ns), and its merger path a buf_16 on 506 fF of one wire to a single
# SRAM pin (0.86 ns more at the far end). A buffer of 4 or less on such a
# wire becomes a buf_16, any other weak gate gets a buf_16 beside it that
# drives the wire, and a wire to a single load that is longer still gets a
# buf_16 at its middle. Returns {pin {kind distance master}} for each.
proc weak_long_drivers {distance repeat} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strong {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
  set found [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found_xy x y
      set far 0
      set loads 0
      foreach term [$net getITerms] {
        if {$term eq $iterm} continue
        incr loads
        lassign [$term getAvgXY] found_xy load_x load_y
        set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
      }
      incr loads [llength [$net getBTerms]]
      set master [[$inst getMaster] getName]
      set weak [expr {[lsearch -exact $strong $master] < 0}]
      if {($far >= $repeat && $loads == 1) || ($far >= $distance && $weak)} {
        dict set found $name [list $far $master $weak $loads]
      }
    }
  }
  return $found
}

# Routing of an incremental round (see below)
set incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL)}]
# A level whose global route keeps its overflow keeps it in the ECO's
# routes too: without that, run t16e's ECO stopped in the detailed route
# after its first antenna repair (DRT-0352, route guides congested), as run
# t7e had
set congestion_args {}
if {[lsearch -exact $::env(ECO_GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  lappend congestion_args -allow_congestion
}
# Master, origin and orientation of a cell, and of each cell by name
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
# The pins of each signal net by name
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set eco_dir [file dirname [file normalize [info script]]]
for {set round $first_round} {$round <= $rounds} {incr round} {
  if {$incremental && $round < $rounds} {
    # The round's database, as the round before wrote it (eco_extract.tcl)
    set ::env(ECO_EXTRACT_DB) [expr {$round == 0 ? "5_2_drt.odb" : "5_2_route.odb"}]
    set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $eco_dir/eco_extract.tcl > $::env(LOG_DIR)/5_4_eco_extract_$round.log 2>@1
    read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco 1
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco
  }
  set worst_hold 1.0
  set worst_setup 1.0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $out [format "round %d %-6s setup %8.3f  tns %10.3f  hold %8.3f" $round $corner \
      $setup [sta::total_negative_slack -max -scene $corner] $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }

  # Macro pins over their slew or load limit, read from the extraction
  set macro_misses {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
    if {[lsearch -exact $macro_misses $pin] < 0} { lappend macro_misses $pin }
  }

  # Every SRAM signal pin is given a buffer of its own beside it, unless a
  # pin buffer alone already drives it or takes its output. Each round routes
  # the block again and the last round only measures, so pins buffered only
  # from 80 % of a limit still came out over it: r21 ended with an output at
  # 70.5 fF against 64, and r22 with an input at 0.625 ns against 0.595,
  # driven by a hold delay cell 81 um away that also drove two buffers.
  # The top buffers only the pins that its extraction finds over a limit
  # (ECO_PIN_BUFFER_ALL = 0): its SRAM pins are far fewer than the
  # partition's, and the rows under them hold their interface registers.
  foreach inst [expr {$::env(ECO_PIN_BUFFER_ALL) ? [$block getInsts] : {}}] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mds_group"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set others {}
      foreach term [$net getITerms] {
        if {$term ne $iterm} { lappend others $term }
      }
      set tied 0
      foreach term $others {
        if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied || [llength $others] == 0} continue
      if {[llength $others] == 1 && [llength [$net getBTerms]] == 0 && \
            [string match *pin_buffer_* [[[lindex $others 0] getInst] getName]]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne "" && [lsearch -exact $macro_misses $pin] < 0} { lappend macro_misses $pin }
    }
  }

  # Drivers over the fanout limit in any mode. Functional mode holds
  # scan_mode low, which makes the shift-only reset select constant there,
  # so neither the flow's repair nor this timing saw its 13 loads (run r13,
  # sign-off in shift: _1275_/Y drives 13 against 8).
  unset_case_analysis [get_ports scan_mode]
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports scan_mode]
  set fanout_misses {}
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    set iterm [$block findITerm [lindex $line 0]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set clocked 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[$load getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
      lappend loads [$load getName]
    }
    if {$clocked} continue
    lappend fanout_misses $loads
  }
  # Pins over their slew or load limit anywhere, which repair_design
  # mends. Run r16 ended its rounds with setup, hold, macro pins and fanout
  # clean, while sign-off found a reset net at 2.89 ns against 2.51 and an
  # output at 302 fF against 300: its rounds had not counted them.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set electrical_misses 0
  set electrical_nets {}
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    incr electrical_misses
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[lsearch -exact $electrical_nets $name] < 0} { lappend electrical_nets $name }
  }
  puts $out [format "round %d macro pins over %d, drivers over fanout %d, slew and load misses %d" \
    $round [llength $macro_misses] [llength $fanout_misses] $electrical_misses]
  flush $out
  if {$worst_setup >= 0.0 && $worst_hold >= 0.0 && [llength $macro_misses] == 0 && \
        [llength $fanout_misses] == 0 && $electrical_misses == 0} break
  if {$round == $rounds} break

  # An incremental round keeps the routed wires of every net that it does
  # not change (ECO_INCREMENTAL = 1): the global router tracks the edits
  # from here on, and only the changed nets are routed again below
  if {$incremental} {
    set before [cell_states]
    set pins_before [net_pins]
    source $::env(FASTROUTE_TCL)
    foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ECO_ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental {*}$congestion_args
  }

  # Diodes at the partitions' edge. The partition's abstract has no antenna
  # values, so the router's antenna check sees neither the gates inside a
  # partition that a top wire reaches nor that a top gate driven by a
  # partition output has no driver diffusion on its side. The kit's antenna
  # deck, with a diode counted only where its area exceeds 0.16 um2, found
  # 16 such nets in t16's GDS at ratios up to 497 against 200: partition
  # inputs and the top gates on partition outputs. Each partition input on
  # the band's side gets an sg13g2_antennanp beside its pin, and each gate
  # that a partition output drives one beside the gate; detailed placement
  # below makes them legal, and the round's route wires them.
  if {$round == $first_round && $::env(ECO_PARTITION_DIODES)} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach partition [$block getInsts] {
      if {[[$partition getMaster] getName] ne "mds_group"} continue
      set box [$partition getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found_xy x y
        set places {}
        if {[$iterm isInputSignal]} {
          # The south edge's sample inputs come from their buffers a few
          # microns below (top_south_row.tcl)
          if {$y < $middle} continue
          lappend places [list $x [expr {[$box yMax] + int(2 * $::env(MACRO_KEEPOUT) * $dbu)}]]
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            if {[[[$load getInst] getMaster] isBlock]} continue
            lassign [$load getAvgXY] found_xy load_x load_y
            lappend places [list $load_x $load_y]
          }
        }
        foreach place $places {
          lassign $place place_x place_y
          set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
          [$diode findITerm A] connect $net
          $diode setLocation [expr {int($place_x)}] [expr {int($place_y)}]
          $diode setPlacementStatus PLACED
          incr diodes
        }
      }
    }
    # The SRAMs' inputs too: on t16e's GDS the same deck found two gates
    # inside the low log SRAM at a ratio of 240 against 200. Each SRAM input
    # driven from 50 um or more away is buffered beside its pin by the macro
    # pin step below, so that only a short wire reaches the SRAM's gate and
    # the long one ends at a cell whose antenna the router sees. A diode
    # beside the pin instead (t19e) left two such inputs over their slew
    # limit, at 0.82 ns against 0.595, with the diode's load added after the
    # round had read the pins' slews.
    set sram_buffers 0
    foreach sram [$block getInsts] {
      if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "mds_group"} continue
      foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found_xy x y
        lassign [$driver getAvgXY] found_xy driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) < 50 * $dbu} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
          utl::error FLW 989 "SRAM pin [$iterm getName] not found in the timer"
        }
        if {[lsearch -exact $macro_misses $pin] < 0} { lappend macro_misses $pin }
        incr sram_buffers
      }
    }
    global_connect
    utl::info FLW 988 "round $round: $diodes diodes at the partitions' pins and at the gates that they drive, $sram_buffers SRAM inputs to be buffered"
  }

  # Weak drivers on long wires, found before this round changes any net
  set strengthened 0
  set isolated 0
  set repeated 0
  if {$::env(ECO_DRIVER_DISTANCE) > 0} {
    set weak_drivers [weak_long_drivers $::env(ECO_DRIVER_DISTANCE) $::env(ECO_REPEAT_DISTANCE)]
    set kept {}
    dict for {name found} $weak_drivers {
      lassign $found far master weak loads
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} continue
      set inst  [$iterm getInst]
      set net   [$iterm getNet]
      set net_name [$net getName]
      if {$weak && [regexp {^sg13g2_buf_[124]$} $master]} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_16
        lappend kept [$inst getName]
        incr strengthened
      } elseif {$weak} {
        lassign [$iterm getAvgXY] found_xy x y
        set buffer driver_buffer_${round}_$isolated
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $buffer -net_name ${buffer}_net
        incr isolated
      }
      # The buffer above drives the old net, whose one load may be far yet
      if {$loads == 1 && $far >= $::env(ECO_REPEAT_DISTANCE)} {
        set net  [$block findNet $net_name]
        set load ""
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} { set load $term }
        }
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver $term }
        }
        if {$load eq "" || $driver eq ""} continue
        lassign [$driver getAvgXY] found_xy x0 y0
        lassign [$load getAvgXY] found_xy x1 y1
        set buffer repeat_buffer_${round}_$repeated
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name \
          -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
          -buffer_name $buffer -net_name ${buffer}_net
        incr repeated
      }
    }
    # Timing repair below would take the new buffers out again, since the
    # nets that they drive have no parasitics until the next extraction.
    # A new buffer's name stands inside its net's module.
    foreach inst [$block getInsts] {
      if {[regexp "(^|/)(driver|repeat)_buffer_${round}_\\d+" [$inst getName]]} {
        lappend kept [$inst getName]
      }
    }
    foreach name $kept {
      [$block findInst $name] setDoNotTouch 1
    }
    utl::info FLW 987 "[llength $kept] cells kept from timing repair"
  }
  utl::info FLW 986 "round $round: $strengthened weak buffers made buf_16, $isolated weak drivers given a buf_16, $repeated long wires given a repeater"

  # Each such driver gets a buffer for every 8 of its loads
  set split 0
  foreach loads $fanout_misses {
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lmap name [lrange $loads $first [expr {$first + 7}]] { get_pins $name }]
      set buffer fanout_buffer_${round}_$split
      insert_buffer -buffer_cell $pin_buffer_cell -load_pins $group \
        -buffer_name $buffer -net_name ${buffer}_net
      incr split
    }
  }
  utl::info FLW 974 "round $round: $split fanout buffers"

  # Macro pins over their slew or load limit get a buffer beside the pin.
  # repair_design estimates the nets it changes from placement, which read
  # an SRAM's output loads and input slews under their limits while the
  # extracted nets were over them (run r11: 31 outputs to 89 fF against 64,
  # 12 inputs to 1.14 ns against 0.60).
  set buffered 0
  foreach pin $macro_misses {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer pin_buffer_${round}_$buffered
    if {[get_property $pin direction] eq "output"} {
      insert_buffer -buffer_cell $pin_buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
    } else {
      insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
    }
    incr buffered
  }
  utl::info FLW 973 "round $round: $buffered macro pins buffered"

  # Nets over a slew or load limit in the extraction get a buffer beside
  # their driver, which then drives only the stub to it. repair_design
  # below estimates these nets from placement and saw them under their
  # limits: r16 and r20 each ended their rounds with the same kind of net
  # over (r20: a summarizer o21ai_1 at 2.97 ns against 2.51 at slow, found
  # by every round and never mended).
  set driven 0
  foreach name $electrical_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 978 "net $name not found in the database, left to repair_design"
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      utl::warn FLW 976 "no standard cell drives $name, left to repair_design"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set buffer electrical_buffer_${round}_$driven
    insert_buffer -buffer_cell $pin_buffer_cell -net $name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr driven
  }
  utl::info FLW 977 "round $round: $driven nets over a slew or load limit buffered at their driver"

  # The placement estimate puts the SRAM input nets at three times their
  # extracted delay, so repair_timing, which estimates every net it
  # changes, leaves their hold misses (RSZ-0064). Each endpoint that misses
  # hold here gets enough delay cells in front of its pin first, where
  # setup has room for them. Endpoints are taken from the timing paths,
  # since all_registers -data_pins left out one of the two SRAMs.
  set inserted 0
  set paths [find_timing_paths -path_delay min -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max [expr {$hold_target * 1e-9}]]
  set misses [dict create]
  foreach path $paths {
    set name [get_full_name [$path pin]]
    set hold [expr {[$path slack] * 1e9}]
    if {![dict exists $misses $name] || $hold < [dict get $misses $name]} {
      dict set misses $name $hold
    }
  }
  # Hold misses of the shift mode, which the functional constraints leave
  # out (their scan inputs and outputs have no hold check), come from
  # eco_shift_hold.tcl, timed on the routed database before round 0, one
  # file a corner
  if {$round == $first_round} {
    foreach found [glob -nocomplain $::env(REPORTS_DIR)/5_4_eco_shift_hold_*.txt] {
      set shift_file [open $found]
      foreach line [split [read $shift_file] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name hold
        if {![dict exists $misses $name] || $hold < [dict get $misses $name]} {
          dict set misses $name $hold
        }
      }
      close $shift_file
    }
  }
  dict for {name hold} $misses {
    set count [expr {int(ceil(($hold_target - $hold) / $delay_ns))}]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # An output port: the delay cells go between its driver and the port
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
      set paths [find_timing_paths -to [get_ports $name] -path_delay max]
      if {[llength $paths] > 0 && [[lindex $paths 0] slack] * 1e9 < $count * 0.7 + 0.3} {
        utl::warn FLW 971 "no setup room for $count delay cells at $name"
        continue
      }
      for {set cell 0} {$cell < $count} {incr cell} {
        set buffer hold_delay_${round}_$inserted
        insert_buffer -buffer_cell $delay_cell -net [[$bterm getNet] getName] \
          -buffer_name $buffer -net_name ${buffer}_net
        incr inserted
      }
      continue
    }
    if {[get_property $pin slack_max] < $count * 0.7 + 0.3} {
      utl::warn FLW 971 "no setup room for $count delay cells at $name"
      continue
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      set buffer hold_delay_${round}_$inserted
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $buffer \
        -net_name ${buffer}_net
      incr inserted
    }
  }

  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  utl::info FLW 972 "round $round: $inserted delay cells"
  if {$incremental} {
    # Only new and changed cells move: the others are locked while the
    # placement is legalized
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && \
            [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # A net is routed again when its pins changed or one of its cells is
    # new, resized or moved
    set changed_cells [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
      }
    }
    set pins_after [net_pins]
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set name [$net getName]
      set changed [expr {![dict exists $pins_before $name] || \
                           [dict get $pins_before $name] ne [dict get $pins_after $name]}]
      if {!$changed} {
        foreach iterm [$net getITerms] {
          if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
            break
          }
        }
      }
      if {!$changed} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
    utl::info FLW 970 "round $round: [dict size $changed_cells] new or changed cells, $rerouted nets routed again"
    global_route -end_incremental {*}$congestion_args \
      -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  } else {
    detailed_placement
    check_placement -verbose

    # A detailed route of the changed nets alone, in a new session on the
    # routed database, without an incremental global route, routed every net
    # again over the old wires (145,000 violations after the first pass).
    # Every signal wire is therefore removed and the block is routed again
    # from a new global route.
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    source $::env(FASTROUTE_TCL)
    foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ECO_ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    # The top keeps its overflow, as in its global route step
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
      {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -or_seed 1 -verbose 1
  for {set pass 0} {$pass < $::env(ECO_ANTENNA_PASSES) && [check_antennas]} {incr pass} {
    repair_antennas {*}$congestion_args
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco.log -or_seed 1 -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }

  # Extraction drops the router's patches, so the database is written
  # before the next round extracts it.
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  set written 1
}
close $out

if {![info exists written] && $first_round == 0} {
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}

