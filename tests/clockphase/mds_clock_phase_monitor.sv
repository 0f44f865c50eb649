// ----------------------------------------------------------------------------
// mds_clock_phase_monitor.sv  High and low phase widths of one clock net
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_clock_phase_monitor #(
  parameter longint FLOOR_PS = 0,
  parameter string  NET      = ""
) (
  input logic clock0,
  input logic clock1,
  input logic select,
  input logic clock
);

  import mds_clock_phase_pkg::*;

  // Times are kept in picoseconds, since $time in this unit is exact.
  timeunit 1ps;
  timeprecision 1ps;

  int     id;
  logic   source_q;
  logic   select_q;
  logic   clock_q;
  longint source_edge_ps;
  longint source_high_ps;
  longint source_low_ps;
  int     source_phases;
  int     source_mode;
  bit     source_edge_ok;
  longint clock_edge_ps;
  int     clock_mode;
  bit     clock_started;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // The monitor's own instance name is dropped, and a port monitor adds
  // the port name.
  function automatic string net_path(input string path);
    int last;
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    path = path.substr(0, last - 1);
    if (NET != "") path = {path, ".", NET};
    return path;
  endfunction

  initial begin
    id             = add_net(net_path($sformatf("%m")));
    source_q       = 1'bx;
    select_q       = 1'bx;
    clock_q        = 1'bx;
    source_phases  = 0;
    source_mode    = -1;
    source_edge_ok = 1'b0;
    clock_started  = 1'b0;
  end

  // Source and net in one process, the source first: the net follows the
  // source in the same time step, and its phase must be judged against the
  // source phase that has just ended. After a mode change the first source
  // phase can be cut short by the mux, so three whole ones are awaited.
  always @(clock0 or clock1 or select or clock) begin
    logic   source;
    longint now;
    longint width;
    longint limit;

    now    = now_ps();
    source = select ? clock1 : clock0;

    // Source clock
    if (select !== select_q || source_mode != mode_changes) begin
      select_q       = select;
      source_mode    = mode_changes;
      source_q       = source;
      source_phases  = 0;
      source_edge_ok = 1'b0;
    end else if (source !== source_q) begin
      if (source_edge_ok && source_q === 1'b1) begin
        source_high_ps = now - source_edge_ps;
        source_phases++;
      end
      if (source_edge_ok && source_q === 1'b0) begin
        source_low_ps = now - source_edge_ps;
        source_phases++;
      end
      source_edge_ok = (source_q === 1'b0 || source_q === 1'b1) && (source === 1'b0 || source === 1'b1);
      source_q       = source;
      source_edge_ps = now;
    end

    // Clock net
    if (clock !== clock_q) begin
      if (clock_started && (clock === 1'b0 || clock === 1'b1)) begin
        width = now - clock_edge_ps;
        limit = FLOOR_PS;
        if (FLOOR_PS == 0) begin
          limit = source_high_ps < source_low_ps ? source_high_ps : source_low_ps;
        end
        if (clock_mode != mode_changes || (FLOOR_PS == 0 && source_phases < 3)) begin
          skipped++;
        end else begin
          add_phase(id, clock_q, width, limit, now);
        end
      end
      clock_started = (clock_q === 1'b0 || clock_q === 1'b1) && (clock === 1'b0 || clock === 1'b1);
      clock_q       = clock;
      clock_edge_ps = now;
      clock_mode    = mode_changes;
    end
  end

endmodule
