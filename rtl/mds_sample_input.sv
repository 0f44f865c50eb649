// ----------------------------------------------------------------------------
// mds_sample_input.sv  Sample pin registers, position and taking
// ----------------------------------------------------------------------------

module mds_sample_input #(
  parameter int LATENCY = 17
) (
  input  logic        clk,
  input  logic        control_rst_n,
  input  logic        sample_rst_n,
  input  logic        scan_en,

  input  logic [23:0] samp_data,
  input  logic        samp_valid,
  input  logic        group_ready,

  output logic [23:0] sample,
  output logic        taken,
  output logic        step,
  output logic [23:0] output_position,
  output logic [23:0] position,
  output logic [31:0] processed_count
);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic [23:0] data_q;
  logic        valid_q;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q  <= samp_data;
      valid_q <= samp_valid;
    end
  end

  assign sample = data_q;
  assign taken  = valid_q && group_ready;

  // ----------------------------------------------------------------------------
  // Position counter
  // ----------------------------------------------------------------------------

  logic        position_clk;
  logic [23:0] position_q;

  mds_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (valid_q || !control_rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      position_q <= '0;
    end else begin
      position_q <= position_q + 24'd1;
    end
  end

  assign position = position_q;

  // ----------------------------------------------------------------------------
  // Taken samples
  // ----------------------------------------------------------------------------

  logic        taken_clk;
  logic [31:0] processed_q;
  logic [23:0] output_position_q;
  logic        step_q;

  mds_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (taken || !control_rst_n),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      processed_q <= '0;
    end else begin
      processed_q <= processed_q + 32'd1;
    end
  end

  // The detector output that leaves at this step belongs to the sample taken
  // LATENCY steps earlier, and its position is tagged here.
  always_ff @(posedge taken_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      output_position_q <= '0;
    end else begin
      output_position_q <= position_q - 24'(LATENCY);
    end
  end

  // Run detector step, one cycle behind the detector step
  always_ff @(posedge clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      step_q <= 1'b0;
    end else begin
      step_q <= taken;
    end
  end

  assign step            = step_q;
  assign output_position = output_position_q;
  assign processed_count = processed_q;

endmodule
