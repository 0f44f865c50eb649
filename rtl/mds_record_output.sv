// ----------------------------------------------------------------------------
// mds_record_output.sv  Record skid buffer at the pins, log write
// ----------------------------------------------------------------------------

module mds_record_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        log_write,
  output logic [63:0] log_data,
  output logic [31:0] record_count
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        incoming;
  logic        output_free;
  logic        skid_valid_next;

  // ==========================================================================
  // Entry and log write
  // ==========================================================================
  // A record counts as emitted when it enters the buffer, so the log is
  // written in the same cycle.

  assign incoming  = record_valid && record_ready;
  assign log_write = incoming;
  assign log_data  = record_data;

  // The upper half steps on a flag that is set when the lower half reaches
  // all ones, so no carry runs through all 32 bits
  logic lower_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_full   <= 1'b0;
      record_count <= 32'd0;
    end else if (incoming) begin
      lower_full         <= record_count[15:0] == 16'hfffe;
      record_count[15:0] <= record_count[15:0] + 16'd1;
      if (lower_full) begin
        record_count[31:16] <= record_count[31:16] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  // rec_ready goes only to the D inputs of the pin and skid registers, so the
  // pin register advances at the very edge that completes a transfer.

  assign output_free = !rec_valid || rec_ready;

  always_comb begin
    if (output_free) begin
      skid_valid_next = skid_valid && incoming;
    end else begin
      skid_valid_next = skid_valid || incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid    <= 1'b0;
      rec_data     <= 64'd0;
      skid_valid   <= 1'b0;
      skid_data    <= 64'd0;
      record_ready <= 1'b0;
    end else begin
      record_ready <= !skid_valid_next;
      skid_valid   <= skid_valid_next;

      if (output_free) begin
        if (skid_valid) begin
          rec_valid <= 1'b1;
          rec_data  <= skid_data;
        end else begin
          rec_valid <= incoming;
          if (incoming) begin
            rec_data <= record_data;
          end
        end
      end

      if (incoming && !output_free) begin
        skid_data <= record_data;
      end
    end
  end

endmodule
