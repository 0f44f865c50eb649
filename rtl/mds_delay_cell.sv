// ----------------------------------------------------------------------------
// mds_delay_cell.sv  Fixed clock delay cell
// ----------------------------------------------------------------------------

module mds_delay_cell (
  input  logic a,
  output logic y
);

  sg13g2_dlygate4sd3_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
