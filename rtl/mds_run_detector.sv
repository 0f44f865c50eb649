// ----------------------------------------------------------------------------
// mds_run_detector.sv  Low-reliability runs and their pieces
// ----------------------------------------------------------------------------

module mds_run_detector #(
  parameter int SURVIVOR_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step,
  input  logic         flush,
  input  logic [23:0]  position,
  input  logic [19:0]  reliability,
  input  logic [4:0]   threshold,
  input  logic [3:0]   min_length,

  output logic         examine,
  output logic [3:0]   flagged,
  output logic [3:0]   active,
  output logic [3:0]   piece_open,
  output logic [95:0]  piece_start,
  output logic [3:0]   event_write,
  output logic [159:0] event_data
);

  // Steps whose output still comes from the register exchange's reset
  // contents, or from metrics that started equal
  localparam int FILL       = 2 * SURVIVOR_DEPTH + 5;
  localparam int FILL_WIDTH = $clog2(FILL + 1);

  // ----------------------------------------------------------------------------
  // Unit clock
  // ----------------------------------------------------------------------------

  logic run_clk;

  mds_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (step || flush),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // ----------------------------------------------------------------------------
  // Detector fill
  // ----------------------------------------------------------------------------

  // The end of the fill is kept in its own flop, so examine is one gate
  // from the step.
  logic [FILL_WIDTH-1:0] fill_q;
  logic                  filled_q;

  assign examine = step && filled_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q   <= '0;
      filled_q <= 1'b0;
    end else if (step && !filled_q) begin
      fill_q   <= fill_q + FILL_WIDTH'(1);
      filled_q <= fill_q == FILL_WIDTH'(FILL - 1);
    end
  end

  // ----------------------------------------------------------------------------
  // Tracks
  // ----------------------------------------------------------------------------

  // A minimum length of 0 acts as 1, and lengths are held minus one
  logic [3:0] length_floor;
  logic       segment_end;

  assign length_floor = (min_length == 4'd0) ? 4'd0 : min_length - 4'd1;
  assign segment_end  = &position[7:0];

  for (genvar t = 0; t < 4; t++) begin : g_track
    logic [4:0]  sample_reliability;
    logic        piece_open_q;
    logic        written_q;
    logic [23:0] start_q;
    logic [8:0]  length_q;
    logic [4:0]  minimum_q;
    logic        flag;
    logic        long_enough;
    logic [23:0] start_next;
    logic [8:0]  length_next;
    logic [4:0]  minimum_next;
    logic        long_enough_next;
    logic        cut;
    logic        ended;
    logic        truncated;
    logic        start_clk;

    assign sample_reliability = reliability[5*t +: 5];
    assign flag               = examine && (sample_reliability < threshold);

    // Piece with this sample
    assign start_next       = piece_open_q ? start_q : position;
    assign length_next      = piece_open_q ? length_q + 9'd1 : 9'd0;
    assign minimum_next     = (piece_open_q && minimum_q < sample_reliability) ? minimum_q : sample_reliability;
    assign long_enough      = written_q || (length_q >= {5'd0, length_floor});
    assign long_enough_next = written_q || (length_next >= {5'd0, length_floor});

    // Piece writes
    assign cut       = flag && segment_end && long_enough_next;
    assign ended     = step && !flag && piece_open_q && long_enough;
    assign truncated = flush && piece_open_q && long_enough;

    assign event_write[t] = cut || ended || truncated;

    always_comb begin
      if (cut) begin
        event_data[40*t +: 40] = {start_next, length_next, minimum_next, 1'b1, 1'b0};
      end else begin
        event_data[40*t +: 40] = {start_q, length_q, minimum_q, 1'b0, truncated};
      end
    end

    // Run state
    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        piece_open_q <= 1'b0;
        written_q    <= 1'b0;
        length_q     <= '0;
        minimum_q    <= '0;
      end else if (flush || !flag) begin
        piece_open_q <= 1'b0;
        written_q    <= 1'b0;
      end else begin
        piece_open_q <= !cut;
        written_q    <= written_q || cut;
        length_q     <= length_next;
        minimum_q    <= minimum_next;
      end
    end

    // Piece start, loaded only when a piece opens
    mds_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (flag && !piece_open_q),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= '0;
      end else begin
        start_q <= position;
      end
    end

    assign flagged[t]              = flag;
    assign active[t]               = piece_open_q || written_q;
    assign piece_open[t]           = piece_open_q;
    assign piece_start[24*t +: 24] = start_q;
  end

endmodule
