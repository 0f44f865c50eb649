// ----------------------------------------------------------------------------
// mds_clock_mux.sv  Scan clock multiplexer
// ----------------------------------------------------------------------------

module mds_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
