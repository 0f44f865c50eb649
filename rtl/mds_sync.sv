// ----------------------------------------------------------------------------
// mds_sync.sv  Two-stage synchronizer
// ----------------------------------------------------------------------------

module mds_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= CLEAR;
      stage2_q <= CLEAR;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
