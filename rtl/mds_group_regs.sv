// ----------------------------------------------------------------------------
// mds_group_regs.sv  Counter and history read port
// ----------------------------------------------------------------------------

module mds_group_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_toggle,
  input  logic [10:0]  rd_addr,
  output logic         rd_ack,
  output logic [31:0]  rd_data,

  input  logic [31:0]  processed_count,
  input  logic [23:0]  position,
  input  logic [15:0]  dropped_count,
  input  logic [31:0]  written_count,
  input  logic         running,
  input  logic         stopped,
  input  logic         soft_reset,

  input  logic         history_busy,
  output logic         history_read,
  output logic [7:0]   history_address,
  output logic         history_sram,
  input  logic [127:0] history_data
);

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  // rd_addr is held from the request toggle to the acknowledge. It is
  // registered on every edge, so the address port reaches only this
  // register, and the register has settled by the time the synchronized
  // toggle is seen.
  logic [10:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= rd_addr;
    end
  end

  logic seen_q;
  logic pending_q;
  logic history_load_q;
  logic history_ready_q;
  logic ack_q;
  logic request;
  logic counter_load;
  logic history_request;

  assign request         = read_toggle != seen_q;
  assign counter_load    = request && !address_q[10];
  assign history_request = request && address_q[10];
  assign history_read    = (history_request || pending_q) && !history_busy;
  assign history_address = address_q[9:2];
  assign history_sram    = address_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q         <= 1'b0;
      pending_q      <= 1'b0;
      history_load_q  <= 1'b0;
      history_ready_q <= 1'b0;
      ack_q           <= 1'b0;
    end else begin
      seen_q          <= read_toggle;
      pending_q       <= (history_request || pending_q) && history_busy;
      history_load_q  <= history_read;
      history_ready_q <= history_load_q;
      ack_q           <= ack_q ^ (counter_load || history_ready_q);
    end
  end

  assign rd_ack = ack_q;

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] counter_word;
  logic [31:0] history_word;

  always_comb begin
    case (address_q[9:0])
      10'h000: counter_word = processed_count;
      10'h001: counter_word = {8'd0, position};
      10'h002: counter_word = {16'd0, dropped_count};
      10'h003: counter_word = written_count;
      10'h004: counter_word = {29'd0, soft_reset, stopped, running};
      default: counter_word = '0;
    endcase
  end

  // The SRAM read lands in its own register beside the macros, because the
  // macro leaves about 1 ns of the cycle, and rd_data takes it one cycle
  // later.
  logic        landing_clk;
  logic [31:0] landing_q;

  assign history_word = history_data[32*address_q[1:0] +: 32];

  mds_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (history_load_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_q <= '0;
    end else begin
      landing_q <= history_word;
    end
  end

  logic        data_clk;
  logic [31:0] data_q;

  mds_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (counter_load || history_ready_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= history_ready_q ? landing_q : counter_word;
    end
  end

  assign rd_data = data_q;

endmodule
