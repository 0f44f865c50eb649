// ----------------------------------------------------------------------------
// mds_group.sv  Group partition, four tracks
// ----------------------------------------------------------------------------

module mds_group #(
  parameter int SURVIVOR_DEPTH = 12,
  parameter int DELAY_CELLS    = 2
) (
  input  logic        grp_clk,
  input  logic [23:0] samp_data,
  input  logic        samp_valid,
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  output logic [42:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  input  logic        stop_req,
  input  logic        grp_reset_req,
  output logic        stop_ack,
  output logic        group_ready,
  output logic        stop_done,
  input  logic [4:0]  cfg_threshold,
  input  logic [3:0]  cfg_min_len,
  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the layout flow, which connects scan_in
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int LATENCY = SURVIVOR_DEPTH + 5;

  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clocking, resets and stop control
  // ----------------------------------------------------------------------------

  logic       ungated_clk;
  logic       gated_clk;
  logic       read_clk;
  logic       control_rst_n;
  logic       write_rst_n;
  logic       port_rst_n;
  logic       read_rst_n;
  logic       sample_rst_n;
  logic [3:0] detector_rst_n;
  logic       run_rst_n;
  logic       summary_rst_n;
  logic       read_toggle;
  logic       soft_reset;
  logic       flush;
  logic       start;
  logic [4:0] threshold;
  logic [3:0] min_length;

  mds_group_clocking #(
    .DELAY_CELLS (DELAY_CELLS)
  ) u_clocking (
    .grp_clk        (grp_clk),
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .stop_req       (stop_req),
    .grp_reset_req  (grp_reset_req),
    .rd_req         (rd_req),
    .cfg_threshold  (cfg_threshold),
    .cfg_min_len    (cfg_min_len),
    .ungated_clk    (ungated_clk),
    .gated_clk      (gated_clk),
    .read_clk       (read_clk),
    .control_rst_n  (control_rst_n),
    .write_rst_n    (write_rst_n),
    .port_rst_n     (port_rst_n),
    .read_rst_n     (read_rst_n),
    .sample_rst_n   (sample_rst_n),
    .detector_rst_n (detector_rst_n),
    .run_rst_n      (run_rst_n),
    .summary_rst_n  (summary_rst_n),
    .read_toggle    (read_toggle),
    .group_ready    (group_ready),
    .stop_ack       (stop_ack),
    .soft_reset     (soft_reset),
    .flush          (flush),
    .start          (start),
    .threshold      (threshold),
    .min_length     (min_length)
  );

  // ----------------------------------------------------------------------------
  // Sample input
  // ----------------------------------------------------------------------------

  logic [23:0] sample;
  logic        taken;
  logic        step;
  logic [23:0] output_position;
  logic [23:0] position;
  logic [31:0] processed_count;

  mds_sample_input #(
    .LATENCY (LATENCY)
  ) u_sample_input (
    .clk             (ungated_clk),
    .control_rst_n   (control_rst_n),
    .sample_rst_n    (sample_rst_n),
    .scan_en         (scan_en),
    .samp_data       (samp_data),
    .samp_valid      (samp_valid),
    .group_ready     (group_ready),
    .sample          (sample),
    .taken           (taken),
    .step            (step),
    .output_position (output_position),
    .position        (position),
    .processed_count (processed_count)
  );

  // ----------------------------------------------------------------------------
  // Detectors
  // ----------------------------------------------------------------------------

  // Only the reliabilities are used in the partition, so synthesis removes
  // the decision outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  decision;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] reliability;

  for (genvar t = 0; t < 4; t++) begin : g_track
    mds_sova #(
      .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
    ) u_sova (
      .clk         (gated_clk),
      .rst_n       (detector_rst_n[t]),
      .scan_en     (scan_en),
      .step        (taken),
      .sample      (sample[6*t +: 6]),
      .decision    (decision[t]),
      .reliability (reliability[5*t +: 5])
    );
  end

  // ----------------------------------------------------------------------------
  // Run detector
  // ----------------------------------------------------------------------------

  logic         examine;
  logic [3:0]   flagged;
  logic [3:0]   active;
  logic [3:0]   piece_open;
  logic [95:0]  piece_start;
  logic [3:0]   event_write;
  logic [159:0] event_data;

  mds_run_detector #(
    .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
  ) u_run_detector (
    .clk         (gated_clk),
    .rst_n       (run_rst_n),
    .scan_en     (scan_en),
    .step        (step),
    .flush       (flush),
    .position    (output_position),
    .reliability (reliability),
    .threshold   (threshold),
    .min_length  (min_length),
    .examine     (examine),
    .flagged     (flagged),
    .active      (active),
    .piece_open  (piece_open),
    .piece_start (piece_start),
    .event_write (event_write),
    .event_data  (event_data)
  );

  // ----------------------------------------------------------------------------
  // Segment summarizer
  // ----------------------------------------------------------------------------

  logic         history_read;
  logic [7:0]   history_address;
  logic         history_sram;
  logic         history_busy;
  logic [127:0] history_data;

  mds_segment_summarizer u_summarizer (
    .clk             (gated_clk),
    .rst_n           (summary_rst_n),
    .scan_en         (scan_en),
    .examine         (examine),
    .flush           (flush),
    .position        (output_position),
    .reliability     (reliability),
    .flagged         (flagged),
    .active          (active),
    .history_read    (history_read),
    .history_address (history_address),
    .history_sram    (history_sram),
    .history_busy    (history_busy),
    .history_data    (history_data)
  );

  // ----------------------------------------------------------------------------
  // Event FIFO
  // ----------------------------------------------------------------------------

  logic [15:0] dropped_count;
  logic [31:0] written_count;

  mds_event_fifo u_event_fifo (
    .write_clk     (ungated_clk),
    .write_rst_n   (write_rst_n),
    .read_clk      (read_clk),
    .read_rst_n    (read_rst_n),
    .scan_en       (scan_en),
    .examine       (examine),
    .position      (output_position),
    .event_write   (event_write),
    .event_data    (event_data),
    .piece_open    (piece_open),
    .piece_start   (piece_start),
    .running       (group_ready),
    .taken         (taken),
    .start         (start),
    .flush         (flush),
    .bus_position  (position),
    .stopped       (stop_ack),
    .stop_done     (stop_done),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .dropped_count (dropped_count),
    .written_count (written_count)
  );

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------

  mds_group_regs u_regs (
    .clk             (gated_clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .read_toggle     (read_toggle),
    .rd_addr         (rd_addr),
    .rd_ack          (rd_ack),
    .rd_data         (rd_data),
    .processed_count (processed_count),
    .position        (position),
    .dropped_count   (dropped_count),
    .written_count   (written_count),
    .running         (group_ready),
    .stopped         (stop_ack),
    .soft_reset      (soft_reset),
    .history_busy    (history_busy),
    .history_read    (history_read),
    .history_address (history_address),
    .history_sram    (history_sram),
    .history_data    (history_data)
  );

endmodule
