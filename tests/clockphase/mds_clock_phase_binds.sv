// ----------------------------------------------------------------------------
// mds_clock_phase_binds.sv  Phase monitors on every clock cell and port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Clock cells
// ----------------------------------------------------------------------------

bind mds_clock_gate mds_clock_phase_monitor u_phase (
  .clock0 (clk),
  .clock1 (clk),
  .select (1'b0),
  .clock  (gated_clk)
);

bind mds_clock_mux mds_clock_phase_monitor u_phase (
  .clock0 (clk0),
  .clock1 (clk1),
  .select (select),
  .clock  (clk_out)
);

bind mds_delay_cell mds_clock_phase_monitor u_phase (
  .clock0 (a),
  .clock1 (a),
  .select (1'b0),
  .clock  (y)
);

// ----------------------------------------------------------------------------
// Top clock ports
// ----------------------------------------------------------------------------

// Port phases are held to the fastest clock that the requirements allow at
// each port (143 MHz, and 25 MHz for ring_clk and scan_clk).
bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("grp_clk0")) u_phase_grp_clk0 (
  .clock0 (grp_clk0), .clock1 (grp_clk0), .select (1'b0), .clock (grp_clk0)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("grp_clk1")) u_phase_grp_clk1 (
  .clock0 (grp_clk1), .clock1 (grp_clk1), .select (1'b0), .clock (grp_clk1)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("grp_clk2")) u_phase_grp_clk2 (
  .clock0 (grp_clk2), .clock1 (grp_clk2), .select (1'b0), .clock (grp_clk2)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("grp_clk3")) u_phase_grp_clk3 (
  .clock0 (grp_clk3), .clock1 (grp_clk3), .select (1'b0), .clock (grp_clk3)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("core_clk")) u_phase_core_clk (
  .clock0 (core_clk), .clock1 (core_clk), .select (1'b0), .clock (core_clk)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(20000), .NET("ring_clk")) u_phase_ring_clk (
  .clock0 (ring_clk), .clock1 (ring_clk), .select (1'b0), .clock (ring_clk)
);

bind mds_top mds_clock_phase_monitor #(.FLOOR_PS(20000), .NET("scan_clk")) u_phase_scan_clk (
  .clock0 (scan_clk), .clock1 (scan_clk), .select (1'b0), .clock (scan_clk)
);

bind mds_top mds_clock_phase_report u_phase_report (
  .scan_mode (scan_mode)
);

// ----------------------------------------------------------------------------
// Partition clock ports and request offsets
// ----------------------------------------------------------------------------

bind mds_group mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("grp_clk")) u_phase_grp_clk (
  .clock0 (grp_clk), .clock1 (grp_clk), .select (1'b0), .clock (grp_clk)
);

bind mds_group mds_clock_phase_monitor #(.FLOOR_PS(3500), .NET("core_clk")) u_phase_core_clk (
  .clock0 (core_clk), .clock1 (core_clk), .select (1'b0), .clock (core_clk)
);

bind mds_group mds_clock_phase_monitor #(.FLOOR_PS(20000), .NET("scan_clk")) u_phase_scan_clk (
  .clock0 (scan_clk), .clock1 (scan_clk), .select (1'b0), .clock (scan_clk)
);

bind mds_group mds_stop_offset_monitor u_stop_offset (
  .grp_clk  (grp_clk),
  .stop_req (stop_req)
);
