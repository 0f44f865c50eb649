# ----------------------------------------------------------------------------
# mds_group.sdc  Timing constraints of the group partition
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
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

set fast_period   7.0
set scan_period  40.0

if {$mode eq "func"} {
  create_clock -name grp_clk  -period $fast_period [get_ports grp_clk]
  create_clock -name core_clk -period $fast_period [get_ports core_clk]
}
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Planned delay line ahead of the tree
set planned_tree 4.0
if {$mode eq "func" && !$tree_built} {
  set_clock_latency $planned_tree [get_clocks grp_clk]
}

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
}

# ============================================================================
# Drive and load
# ============================================================================

# The partition's views are written without the driver, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::without_driver] || !$::without_driver} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Functional mode ports
# ============================================================================

if {$mode eq "func"} {

  # Sample bus, grp_clk, against the pin edge. Before the tree the timer
  # adds the planned latency to the launch as well and does not honour
  # -network_latency_included, so the delays are given less that latency.
  set sample_ports [get_ports {samp_data* samp_valid}]
  set sample_offset [expr {$tree_built ? 0.0 : $planned_tree}]
  set_input_delay -clock grp_clk -max [expr {7.45 - $sample_offset}] $sample_ports
  set_input_delay -clock grp_clk -min [expr {5.20 - $sample_offset}] $sample_ports

  # Event FIFO read side, core_clk
  set core_outside [at_mean_arrival core_clk]
  set core_inputs  [get_ports evt_ready]
  set core_outputs [get_ports {evt_data* evt_valid}]
  set_input_delay  {*}$core_outside -max 4.2 $core_inputs
  set_input_delay  {*}$core_outside -min 0.0 $core_inputs
  set_output_delay {*}$core_outside -max 4.2 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs

  # Asynchronous ports. A zero delay on core_clk gives each of them a clock,
  # and the maximum delays among the exceptions below bound them.
  set async_inputs  [get_ports {rst_n stop_req grp_reset_req cfg_threshold* cfg_min_len* rd_req rd_addr*}]
  set async_outputs [get_ports {stop_ack group_ready stop_done rd_ack rd_data*}]
  set_input_delay  -clock core_clk 0.0 $async_inputs
  set_output_delay -clock core_clk 0.0 $async_outputs

  # Test ports
  set scan_outside [at_mean_arrival scan_clk]
  set scan_inputs  [get_ports {scan_in* scan_en}]
  set_input_delay  {*}$scan_outside -max 20.0 $scan_inputs
  set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
  set_input_delay  {*}$scan_outside -max 20.0 [get_ports scan_mode]
  set_input_delay  {*}$scan_outside -min  0.0 [get_ports scan_mode]
  set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min  0.0 [get_ports scan_out*]

  # ==========================================================================
  # Functional mode exceptions
  # ==========================================================================

  # The event FIFO pointers cross between grp_clk and core_clk in Gray code
  # through two-stage synchronizers, so the bound is one destination period
  # without the trees and hold does not apply.
  set_max_delay $fast_period -ignore_clock_latency -from [get_clocks grp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks grp_clk] -to [get_clocks core_clk]
  # The read pointer crosses the other way under the same scheme.
  set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks grp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks grp_clk]

  # Asynchronous ports. The stop levels and the held configuration come
  # from core_clk registers at the top, the read request and address from
  # ring_clk registers, and the status levels and read answer go to core_clk
  # and ring_clk synchronizers there. Each crossing may take one grp_clk
  # period from flop to flop without the trees, because the request passes
  # two synchronizer stages before the held address or data is used. The
  # period is shared as 3.5 ns inside the partition and 3.5 ns at the top,
  # where the wire runs from the strip centre to the partition pins.
  # rst_n is released through a synchronizer per domain and gets the same
  # share, because the top bounds its own part alike. Naming the ports puts
  # these bounds ahead of the clock-to-clock ones.
  set crossing_share [expr {$fast_period / 2}]
  set_max_delay $crossing_share -ignore_clock_latency -from $async_inputs
  set_false_path -hold -from $async_inputs
  set_max_delay $crossing_share -ignore_clock_latency -to $async_outputs
  set_false_path -hold -to $async_outputs

  # Chain inputs reach only scan data pins, which the functional clocks
  # sample without relation to the tester. The tester changes them once a
  # scan period, which bounds them together with their 20 ns outside.
  set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_in*]
  if {$in_flow} {
    # The flow times this mode alone, but in shift a chain input is
    # sampled by a flop clocked up to 0.35 ns after the mean arrival that
    # its budget counts from (run r13: scan_in[3] missed shift hold by
    # 0.31 ns at the slow corner). The flow therefore gives each chain input
    # a minimum delay to its flop that covers that spread, the hold time and
    # the uncertainty, and hold repair pads it. Sign-off times shift itself.
    set_min_delay 0.8 -ignore_clock_latency -from [get_ports scan_in*]
  } else {
    set_false_path -hold -from [get_ports scan_in*]
  }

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
  set shift_inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {grp_clk core_clk}} continue
    set port
  }]
  set_input_delay  {*}$scan_outside -max 20.0 $shift_inputs
  set_input_delay  {*}$scan_outside -min  0.0 $shift_inputs
  set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
  set_output_delay {*}$scan_outside -min  0.0 [all_outputs]
}
