// ----------------------------------------------------------------------------
// mds_segment_summarizer.sv  Per-segment track history in two SRAMs
// ----------------------------------------------------------------------------

module mds_segment_summarizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         examine,
  input  logic         flush,
  input  logic [23:0]  position,
  input  logic [19:0]  reliability,
  input  logic [3:0]   flagged,
  input  logic [3:0]   active,

  input  logic         history_read,
  input  logic [7:0]   history_address,
  input  logic         history_sram,
  output logic         history_busy,
  output logic [127:0] history_data
);

  // ----------------------------------------------------------------------------
  // Unit clock
  // ----------------------------------------------------------------------------

  logic summary_clk;

  mds_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (examine),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  // ----------------------------------------------------------------------------
  // Segment state
  // ----------------------------------------------------------------------------

  logic [15:0] segment_q;
  logic        partial_q;
  logic        filling_q;
  logic        segment_end;

  assign segment_end = &position[7:0];

  // A segment whose first processed sample is not its first sample is partial
  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_q <= '0;
      partial_q <= 1'b0;
      filling_q <= 1'b0;
    end else begin
      segment_q <= position[23:8];
      partial_q <= filling_q ? partial_q : (position[7:0] != 8'd0);
      filling_q <= !segment_end;
    end
  end

  // ----------------------------------------------------------------------------
  // Track accumulators
  // ----------------------------------------------------------------------------

  // Each entry stays in its registers after the segment end until the next
  // processed sample, so the SRAM write needs no copy of it.
  logic [127:0] entries;
  logic         flush_write;

  for (genvar t = 0; t < 4; t++) begin : g_track
    logic [4:0] sample_reliability;
    logic       run_start;
    logic [8:0] count_q;
    logic [4:0] minimum_q;
    logic       run_q;
    logic [7:0] first_q;

    assign sample_reliability = reliability[5*t +: 5];
    assign run_start          = flagged[t] && !active[t];

    always_ff @(posedge summary_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q   <= '0;
        minimum_q <= '0;
        run_q     <= 1'b0;
        first_q   <= '0;
      end else if (!filling_q) begin
        count_q   <= {8'd0, flagged[t]};
        minimum_q <= sample_reliability;
        run_q     <= run_start;
        first_q   <= run_start ? position[7:0] : 8'd0;
      end else begin
        count_q   <= count_q + {8'd0, flagged[t]};
        minimum_q <= (sample_reliability < minimum_q) ? sample_reliability : minimum_q;
        run_q     <= run_q || run_start;
        first_q   <= (run_start && !run_q) ? position[7:0] : first_q;
      end
    end

    assign entries[32*t +: 32] = {segment_q[15:8], count_q, minimum_q, run_q, first_q, partial_q || flush_write};
  end

  // ----------------------------------------------------------------------------
  // SRAM access
  // ----------------------------------------------------------------------------

  // Segment writes come the cycle after the segment end, and a stop writes
  // the open segment as partial. A history read meeting a write waits for it.
  logic segment_write_q;
  logic write;
  logic sram_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_write_q <= 1'b0;
    end else begin
      segment_write_q <= examine && segment_end;
    end
  end

  assign flush_write  = flush && filling_q;
  assign write        = segment_write_q || flush_write;
  assign history_busy = write;

  mds_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (write || history_read),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  logic [7:0] sram_address;

  assign sram_address = write ? segment_q[7:0] : history_address;

  mds_sram_1p u_sram0 (
    .clk        (sram_clk),
    .enable     (write || (history_read && !history_sram)),
    .write      (write),
    .addr       (sram_address),
    .write_data (entries[63:0]),
    .read_data  (history_data[63:0])
  );

  mds_sram_1p u_sram1 (
    .clk        (sram_clk),
    .enable     (write || (history_read && history_sram)),
    .write      (write),
    .addr       (sram_address),
    .write_data (entries[127:64]),
    .read_data  (history_data[127:64])
  );

endmodule
