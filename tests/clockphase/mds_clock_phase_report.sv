// ----------------------------------------------------------------------------
// mds_clock_phase_report.sv  Mode changes and the clock phase verdict
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_clock_phase_report (
  input logic scan_mode
);

  import mds_clock_phase_pkg::*;

  always @(scan_mode) begin
    mode_changes++;
  end

  function automatic string bins_text(input logic [BINS-1:0] hits);
    string text;
    text = "";
    for (int b = 0; b < BINS; b++) begin
      text = {text, hits[b] ? "x" : "."};
    end
    return text;
  endfunction

  // The testbench ends the run with $finish, so the verdict is printed from
  // a final block after its own.
  final begin
    longint total;
    int     idle;
    int     short_nets;

    total      = 0;
    idle       = 0;
    short_nets = 0;
    for (int n = 0; n < nets; n++) begin
      $display("clockphase net %s phases %0d high_min_ns %0.3f low_min_ns %0.3f half_period_ns %0.3f short %0d",
               net_name[n], phase_count[n], high_min_ps[n] / 1000.0, low_min_ps[n] / 1000.0,
               reference_ps[n] / 1000.0, short_count[n]);
      total += phase_count[n];
      if (phase_count[n] == 0) idle++;
      if (short_count[n] != 0) short_nets++;
    end
    for (int g = 0; g < offset_groups; g++) begin
      $display("clockphase offsets %s stop %s restart %s", offset_name[g],
               bins_text(stop_bins[g]), bins_text(restart_bins[g]));
    end
    $display("clockphase: %0d nets, %0d phases, %0d nets without a phase, %0d phases across a mode change",
             nets, total, idle, skipped);
    if (nets == 0 || total == 0 || short_phases != 0) begin
      $display("clockphase: %0d short phases on %0d nets", short_phases, short_nets);
      $display("CLOCKPHASE FAIL");
    end else begin
      $display("CLOCKPHASE PASS");
    end
  end

endmodule
