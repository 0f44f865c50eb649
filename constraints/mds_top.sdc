# ----------------------------------------------------------------------------
# mds_top.sdc  Timing constraints of the scanner top
# ----------------------------------------------------------------------------

# Mode selection
set mode func
set in_flow 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set in_flow 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set in_flow 0
}

set groups {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

set fast_period   7.0
set ring_period  40.0
set scan_period  40.0

if {$mode eq "func"} {
  foreach group $groups {
    create_clock -name grp_clk$group -period $fast_period [get_ports grp_clk$group]
  }
  create_clock -name core_clk -period $fast_period [get_ports core_clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test mode
# ============================================================================

if {$mode eq "func"} {
  # Functional mode selects the functional clock and reset at every mux
  set_case_analysis 0 [get_ports scan_mode]
  # The timer passes both clocks through a mux whatever its select, so the
  # scan clock input of each clock mux is cut in functional mode.
  set_disable_timing -from A1 -to X [get_cells *clock_mux*]
  if {!$in_flow} {
    # Sign-off holds the shift enable off, while the flow leaves it free so
    # that hold on the chains is repaired at the functional clocks
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Shift puts every flop on scan_clk and holds every gate open
  set_case_analysis 1 [get_ports scan_mode]
  # Shift enable is held for the whole shift phase
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds rst_n high (inactive) for the whole shift phase. In
  # scan mode rst_n drives every clear directly, so the tester resets the
  # chains only between shift phases, with scan_clk stopped (specification,
  # resets). The mode has no recovery or removal check from rst_n.
  set_case_analysis 1 [get_ports rst_n]
  # The tester holds the functional clocks low while it shifts, so the
  # partitions' functional clock pins carry no clock in this mode
  set_case_analysis 0 [get_ports {grp_clk0 grp_clk1 grp_clk2 grp_clk3 core_clk ring_clk}]
}

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Functional mode ports
# ============================================================================

if {$mode eq "func"} {

  # Sample buses, against the grp_clk pin edge. Until the top's tree is
  # built its clocks are ideal, and the timer then takes the partition's own
  # insertion delay out of the partition's view ("macro clock tree delay"),
  # so the delays are given less the partition's planned 4.0 ns until then.
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set sample_offset [expr {$tree_built ? 0.0 : 4.0}]
  foreach group $groups {
    set sample_ports [get_ports "samp${group}_data* samp${group}_valid"]
    set_input_delay -clock grp_clk$group -max [expr {7.45 - $sample_offset}] $sample_ports
    set_input_delay -clock grp_clk$group -min [expr {5.20 - $sample_offset}] $sample_ports
  }

  # Defect records, core_clk
  set core_outside [at_mean_arrival core_clk]
  set_input_delay  {*}$core_outside -max 2.8 [get_ports rec_ready]
  set_input_delay  {*}$core_outside -min 0.0 [get_ports rec_ready]
  set_output_delay {*}$core_outside -max 2.8 [get_ports {rec_data* rec_valid}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data* rec_valid}]

  # Register ring, ring_clk
  set ring_outside [at_mean_arrival ring_clk]
  set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in*]
  set_input_delay  {*}$ring_outside -min  0.0 [get_ports ring_in*]
  set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out*]
  set_output_delay {*}$ring_outside -min  0.0 [get_ports ring_out*]

  # Raw reset
  set_input_delay -clock core_clk 0.0 [get_ports rst_n]

  # Test ports
  set scan_outside [at_mean_arrival scan_clk]
  set scan_inputs  [get_ports {scan_in* scan_en scan_mode}]
  set_input_delay  {*}$scan_outside -max 20.0 $scan_inputs
  set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
  set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min  0.0 [get_ports scan_out*]

  # ==========================================================================
  # Functional mode exceptions
  # ==========================================================================

  foreach group $groups {
    # Event FIFO heads, stop handshakes and status levels cross between each
    # group clock and core_clk through Gray pointers and two-stage
    # synchronizers, so the bound is one destination period without the
    # trees and hold does not apply.
    set_max_delay $fast_period -ignore_clock_latency -from [get_clocks grp_clk$group] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks grp_clk$group] -to [get_clocks core_clk]
    set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks grp_clk$group]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks grp_clk$group]

    # Read port toggles and held data cross between ring_clk and each group
    # clock, so one period of the faster clock bounds them.
    set_max_delay $fast_period -ignore_clock_latency -from [get_clocks grp_clk$group] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks grp_clk$group] -to [get_clocks ring_clk]
    set_max_delay $fast_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks grp_clk$group]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks grp_clk$group]
  }

  # The log write count crosses to ring_clk in Gray code, which must not skew
  # by more than one core_clk period, and the configuration strobes cross
  # back through synchronizers.
  set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay $fast_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # Asynchronous partition pins. Each crossing into or out of a partition
  # may take one grp_clk period (7.0 ns) from flop to flop without the
  # trees, of which the partition keeps 3.5 ns for its own side. The top
  # reads the partition as timing views, whose arcs hold the partition's
  # side and its own grp_clk tree, planned at 4.0 ns. So the whole crossing
  # is bounded here: into the pins the setup arc takes the tree off, which
  # leaves 7.0 - 4.0 ns, and through the outputs the clock-to-output arc
  # adds it, which gives 7.0 + 4.0 ns. Outputs of a view are no start
  # points, hence -through. Naming the pins puts these bounds ahead of the
  # clock-to-clock ones above.
  set group_tree      4.0
  set crossing_in     [expr {$fast_period - $group_tree}]
  set crossing_out    [expr {$fast_period + $group_tree}]
  foreach group $groups {
    set group_inputs  [get_pins "u_group$group/stop_req u_group$group/grp_reset_req u_group$group/cfg_*
                                 u_group$group/rd_req u_group$group/rd_addr* u_group$group/rst_n"]
    set group_outputs [get_pins "u_group$group/stop_ack u_group$group/group_ready u_group$group/stop_done u_group$group/rd_ack u_group$group/rd_data*"]
    set_max_delay $crossing_in -ignore_clock_latency -to $group_inputs
    set_false_path -hold -to $group_inputs
    set_max_delay $crossing_out -ignore_clock_latency -through $group_outputs
    set_false_path -hold -through $group_outputs
  }

  # rst_n is asynchronous and released through a synchronizer per domain.
  # Its bound from the port outranks the one into the partition pins, and
  # it is the partition's share, 3.5 ns, on the top's side alone.
  set_max_delay [expr {$fast_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # Chain inputs reach only scan data pins, which the functional clocks
  # sample without relation to the tester. The tester changes them once a
  # scan period, which bounds them together with their 20 ns outside.
  set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]

  # Chain ends are launched by the functional clocks and sampled only in
  # shift, so they keep one scan period without hold.
  set_max_delay $scan_period -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]

  if {$in_flow} {
    # The free shift enable in the flow reaches every flop and gate from
    # the tester's clock, so it is bounded like the chain inputs.
    set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
}

# ============================================================================
# Shift mode ports
# ============================================================================

if {$mode eq "shift"} {
  set scan_outside [at_mean_arrival scan_clk]
  set clock_ports  {grp_clk0 grp_clk1 grp_clk2 grp_clk3 core_clk ring_clk}
  set shift_inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set_input_delay  {*}$scan_outside -max 20.0 $shift_inputs
  set_input_delay  {*}$scan_outside -min  0.0 $shift_inputs
  set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
  set_output_delay {*}$scan_outside -min  0.0 [all_outputs]
}
