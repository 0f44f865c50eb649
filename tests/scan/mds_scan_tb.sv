// ----------------------------------------------------------------------------
// mds_scan_tb.sv  Shift simulation through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_scan_tb;

  // ----------------------------------------------------------------------------
  // Ports and netlist
  // ----------------------------------------------------------------------------

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;

  // chain lengths, scan_in, scan_out and the netlist instance
  `include "chains.svh"

  always #20.0 scan_clk = ~scan_clk;

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  // Each chain gets its own sequence: alternating bits, pairs, then a
  // pseudo-random stretch. A clear pulsed by shifted data, or a flop that
  // is skipped or doubled, moves or breaks the sequence at scan_out.
  function automatic bit pattern(input int c, input int i);
    logic [15:0] state;
    if (i < 64) begin
      return 1'(i + c);
    end
    if (i < 128) begin
      return 1'((i + c) / 2);
    end
    state = 16'hACE1 ^ 16'(c * 977);
    for (int k = 0; k < (i - 128) % 257; k++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0] ^ 1'((i - 128) / 257);
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  int longest = 0;
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int total;

    for (int c = 0; c < CHAINS; c++) begin
      errors[c]  = 0;
      checked[c] = 0;
      longest    = (chain_length(c) > longest) ? chain_length(c) : longest;
    end
    total = longest + 400;

    // scan_in is driven after each falling edge and scan_out is sampled
    // before the next rising edge, so that sample n shows the bit driven
    // LENGTH cycles earlier.
    for (int i = 0; i < total; i++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (i >= chain_length(c)) begin
          checked[c]++;
          if (scan_out[c] !== (pattern(c, i - chain_length(c)) ^ chain_inverted(c))) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("error: chain %0d shift %0d: scan_out %b, expected %b", c, i, scan_out[c],
                       pattern(c, i - chain_length(c)) ^ chain_inverted(c));
            end
          end
        end
        scan_in[c] = pattern(c, i);
      end
    end

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, chain_length(c), checked[c], errors[c]);
      total += errors[c];
    end
    if (total == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1);
  end

endmodule
