// ----------------------------------------------------------------------------
// mds_clock_phase_pkg.sv  Clock phase results shared by the monitors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package mds_clock_phase_pkg;

  // ----------------------------------------------------------------------------
  // Results per clock net
  // ----------------------------------------------------------------------------

  int     nets = 0;
  string  net_name      [int];
  longint phase_count   [int];
  longint high_min_ps   [int];
  longint low_min_ps    [int];
  longint reference_ps  [int];
  longint short_count   [int];

  longint short_phases  = 0;
  longint skipped       = 0;

  // Every change of scan_mode moves the muxes to another source clock, so a
  // phase that spans one is not judged.
  int     mode_changes  = 0;

  function automatic int add_net(input string name);
    int id;
    id                = nets;
    nets              = nets + 1;
    net_name[id]      = name;
    phase_count[id]   = 0;
    high_min_ps[id]   = -1;
    low_min_ps[id]    = -1;
    reference_ps[id]  = -1;
    short_count[id]   = 0;
    return id;
  endfunction

  function automatic void add_phase(input int id, input logic level, input longint width_ps,
                                    input longint limit_ps, input longint now_ps);
    if (level) begin
      if (high_min_ps[id] < 0 || width_ps < high_min_ps[id]) high_min_ps[id] = width_ps;
    end else begin
      if (low_min_ps[id] < 0 || width_ps < low_min_ps[id]) low_min_ps[id] = width_ps;
    end
    if (reference_ps[id] < 0 || limit_ps < reference_ps[id]) reference_ps[id] = limit_ps;
    phase_count[id] = phase_count[id] + 1;

    // The first short phase of each net is printed.
    if (width_ps < limit_ps) begin
      short_phases    = short_phases + 1;
      short_count[id] = short_count[id] + 1;
      if (short_count[id] == 1) begin
        $display("clockphase: %s at %0.3f ns: %s phase of %0.3f ns, half period %0.3f ns",
                 net_name[id], now_ps / 1000.0, level ? "high" : "low", width_ps / 1000.0, limit_ps / 1000.0);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Offsets of stop and restart requests
  // ----------------------------------------------------------------------------

  // Each request edge is placed in one of eight bins of the group clock
  // period, counted from the last rising edge.
  localparam int BINS = 8;

  int     offset_groups = 0;
  string  offset_name   [int];
  logic [BINS-1:0] stop_bins    [int];
  logic [BINS-1:0] restart_bins [int];

  function automatic int add_group(input string name);
    int id;
    id               = offset_groups;
    offset_groups    = offset_groups + 1;
    offset_name[id]  = name;
    stop_bins[id]    = '0;
    restart_bins[id] = '0;
    return id;
  endfunction

endpackage
