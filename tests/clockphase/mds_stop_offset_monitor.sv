// ----------------------------------------------------------------------------
// mds_stop_offset_monitor.sv  Group clock phase at stop and restart requests
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_stop_offset_monitor (
  input logic grp_clk,
  input logic stop_req
);

  import mds_clock_phase_pkg::*;

  // Times are kept in picoseconds, since $time in this unit is exact.
  timeunit 1ps;
  timeprecision 1ps;

  int     id;
  longint rise_ps;
  longint period_ps;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  initial begin
    id        = add_group($sformatf("%m"));
    rise_ps   = -1;
    period_ps = 0;
  end

  always @(posedge grp_clk) begin
    if (rise_ps >= 0) period_ps = now_ps() - rise_ps;
    rise_ps = now_ps();
  end

  // A held group clock gives no bin, because its phase is not defined.
  always @(stop_req) begin
    longint since;
    int     bin;
    if (period_ps > 0 && (stop_req === 1'b0 || stop_req === 1'b1)) begin
      since = now_ps() - rise_ps;
      if (since < period_ps) begin
        bin = int'(since * BINS / period_ps);
        if (stop_req) begin
          stop_bins[id][bin] = 1'b1;
        end else begin
          restart_bins[id][bin] = 1'b1;
        end
      end
    end
  end

endmodule
