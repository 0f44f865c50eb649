// ----------------------------------------------------------------------------
// mds_sova.sv  Soft-output Viterbi detector, one track
// ----------------------------------------------------------------------------

module mds_sova #(
  parameter int SURVIVOR_DEPTH = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step,
  input  logic [5:0] sample,       // signed
  output logic       decision,
  output logic [4:0] reliability
);

  localparam logic [4:0] RELIABILITY_MAX = 5'd31;

  // ----------------------------------------------------------------------------
  // Step clock gate
  // ----------------------------------------------------------------------------

  logic gated_clk;

  mds_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // Sample register
  // ----------------------------------------------------------------------------

  logic [5:0] sample_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample;
    end
  end

  // ----------------------------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------------------------

  // Squared error less the sample's own square, divided by 32. The branch with
  // ideal output 0 has metric 0 and needs no register.
  logic [6:0] sample_wide;
  logic [6:0] metric_plus;
  logic [6:0] metric_minus;
  logic [6:0] metric_plus_q;
  logic [6:0] metric_minus_q;

  assign sample_wide  = {sample_q[5], sample_q};
  assign metric_plus  = 7'd8 - sample_wide;
  assign metric_minus = 7'd8 + sample_wide;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_plus_q  <= '0;
      metric_minus_q <= '0;
    end else begin
      metric_plus_q  <= metric_plus;
      metric_minus_q <= metric_minus;
    end
  end

  // ----------------------------------------------------------------------------
  // Add-compare-select
  // ----------------------------------------------------------------------------

  // Path metrics wrap modulo 512 and are never normalized. Candidates into one
  // state differ by at most 168, so the sign of their 9-bit difference orders
  // them correctly.
  logic [8:0]      branch_plus;
  logic [8:0]      branch_minus;
  logic [3:0][8:0] path_metric_q;
  logic [3:0]      decision_q;
  logic [3:0][4:0] delta_q;

  assign branch_plus  = {{2{metric_plus_q[6]}}, metric_plus_q};
  assign branch_minus = {{2{metric_minus_q[6]}}, metric_minus_q};

  for (genvar s = 0; s < 4; s++) begin : acs_state
    localparam int PREDECESSOR_ZERO = 2 * (s % 2);
    localparam int PREDECESSOR_ONE  = PREDECESSOR_ZERO + 1;

    logic [8:0] candidate_zero;
    logic [8:0] candidate_one;
    logic [8:0] difference;
    logic [8:0] reverse_difference;
    logic       survivor;
    logic [4:0] delta_positive;
    logic [4:0] delta_negative;
    logic [4:0] delta;

    // Add
    if (s >= 2) begin : new_bit_one
      assign candidate_zero = path_metric_q[PREDECESSOR_ZERO] + branch_plus;
      assign candidate_one  = path_metric_q[PREDECESSOR_ONE];
    end else begin : new_bit_zero
      assign candidate_zero = path_metric_q[PREDECESSOR_ZERO];
      assign candidate_one  = path_metric_q[PREDECESSOR_ONE] + branch_minus;
    end

    // Compare, ties to predecessor zero
    assign difference = candidate_one - candidate_zero;
    assign survivor   = difference[8];

    // Delta is saturated for both signs in parallel, so that the late survivor
    // bit only selects and the delta register closes with the path metrics.
    assign reverse_difference = candidate_zero - candidate_one;
    assign delta_positive     = (difference[8:5] != 4'd0) ? RELIABILITY_MAX : difference[4:0];
    assign delta_negative     = (reverse_difference[8:5] != 4'd0) ? RELIABILITY_MAX : reverse_difference[4:0];
    assign delta              = survivor ? delta_negative : delta_positive;

    // Select
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        path_metric_q[s] <= '0;
        decision_q[s]    <= 1'b0;
        delta_q[s]       <= RELIABILITY_MAX;
      end else begin
        path_metric_q[s] <= survivor ? candidate_one : candidate_zero;
        decision_q[s]    <= survivor;
        delta_q[s]       <= delta;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Register exchange
  // ----------------------------------------------------------------------------

  // An entry is a decided bit over its 5-bit reliability. Only state 0 is read
  // out at position N-1, so only states 0 and 1 keep position N-2 and every
  // state keeps positions 0 to N-3.
  logic [3:0][SURVIVOR_DEPTH-3:0][5:0] survivor_q;
  logic [3:0][SURVIVOR_DEPTH-3:0][5:0] survivor_next;
  logic [1:0][5:0]                     penultimate_q;
  logic [5:0]                          last_q;

  // Hagenauer update of one position
  function automatic logic [5:0] exchange(
    input logic       survivor,
    input logic [4:0] delta,
    input logic [5:0] entry_zero,
    input logic [5:0] entry_one
  );
    logic [5:0] kept;

    kept = survivor ? entry_one : entry_zero;
    if (entry_zero[5] != entry_one[5] && delta < kept[4:0]) begin
      kept[4:0] = delta;
    end
    return kept;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : exchange_state
    localparam int PREDECESSOR_ZERO = 2 * (s % 2);
    localparam int PREDECESSOR_ONE  = PREDECESSOR_ZERO + 1;

    assign survivor_next[s][0] = {decision_q[s], delta_q[s]};

    for (genvar j = 1; j < SURVIVOR_DEPTH - 2; j++) begin : position
      assign survivor_next[s][j] = exchange(decision_q[s],
                                            delta_q[s],
                                            survivor_q[PREDECESSOR_ZERO][j-1],
                                            survivor_q[PREDECESSOR_ONE][j-1]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_q    <= {(4 * (SURVIVOR_DEPTH - 2)){1'b0, RELIABILITY_MAX}};
      penultimate_q <= {2{1'b0, RELIABILITY_MAX}};
      last_q        <= {1'b0, RELIABILITY_MAX};
    end else begin
      survivor_q       <= survivor_next;
      penultimate_q[0] <= exchange(decision_q[0],
                                   delta_q[0],
                                   survivor_q[0][SURVIVOR_DEPTH-3],
                                   survivor_q[1][SURVIVOR_DEPTH-3]);
      penultimate_q[1] <= exchange(decision_q[1],
                                   delta_q[1],
                                   survivor_q[2][SURVIVOR_DEPTH-3],
                                   survivor_q[3][SURVIVOR_DEPTH-3]);
      last_q           <= exchange(decision_q[0],
                                   delta_q[0],
                                   penultimate_q[0],
                                   penultimate_q[1]);
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision    <= 1'b0;
      reliability <= RELIABILITY_MAX;
    end else begin
      decision    <= last_q[5];
      reliability <= last_q[4:0];
    end
  end

endmodule
