// ----------------------------------------------------------------------------
// mds_sova_tb.sv  Detector unit testbench against reference vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_sova_tb #(
  parameter int SURVIVOR_DEPTH = 12
);

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       step;
  logic [5:0] sample;
  logic       decision;
  logic [4:0] reliability;

  mds_sova #(
    .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .step        (step),
    .sample      (sample),
    .decision    (decision),
    .reliability (reliability)
  );

  // ----------------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #3.5 clk = ~clk;
  end

  // ----------------------------------------------------------------------------
  // Vectors and checks
  // ----------------------------------------------------------------------------

  string       vectors;
  int          input_file;
  int          expected_file;
  int          input_count;
  int          expected_count;
  logic [8:0]  input_word;
  logic [5:0]  expected_word;
  logic        done;
  int          cycle;
  int          steps;
  int          passed;
  int          failed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    input_file    = $fopen({vectors, "/sova_input.hex"}, "r");
    expected_file = $fopen({vectors, "/sova_expected.hex"}, "r");
    if (input_file == 0 || expected_file == 0) begin
      $display("mds_sova_tb: cannot open vectors in %s", vectors);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    // Reset starts high, so that the first reset vector gives a falling edge in
    // a two-state simulator.
    rst_n   = 1'b1;
    scan_en = 1'b0;
    step    = 1'b0;
    sample  = '0;
    cycle   = 0;
    steps   = 0;
    passed  = 0;
    failed  = 0;
    done    = 1'b0;

    // Inputs change on the falling edge, outputs are checked one period later
    while (!done) begin
      @(negedge clk);
      if (cycle > 0) begin
        expected_count = $fscanf(expected_file, "%h\n", expected_word);
        if (expected_count != 1) begin
          $display("mds_sova_tb: expected vectors end at cycle %0d", cycle);
          failed++;
        end else if ({decision, reliability} === expected_word) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mds_sova_tb: cycle %0d step %0d got %b %0d expected %b %0d", cycle, steps,
                     decision, reliability, expected_word[5], expected_word[4:0]);
          end
        end
      end

      input_count = $fscanf(input_file, "%h\n", input_word);
      if (input_count != 1) begin
        done = 1'b1;
      end else begin
        rst_n   = !input_word[8];
        scan_en = input_word[7];
        step    = input_word[6];
        sample  = input_word[5:0];
        if (input_word[8]) begin
          steps = 0;
        end else if (input_word[7] || input_word[6]) begin
          steps++;
        end
        cycle++;
      end
    end

    if (passed == 0) begin
      failed++;
    end
    $display("mds_sova_tb: SURVIVOR_DEPTH %0d, %0d cycles", SURVIVOR_DEPTH, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
