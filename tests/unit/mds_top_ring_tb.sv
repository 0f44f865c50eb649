// ----------------------------------------------------------------------------
// mds_top_ring_tb.sv  Top control through the ring, with the partitions
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_top_ring_tb;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Group 3 runs at 50 MHz, the slow case of the stop and restart budgets
  localparam real CORE_HALF = 3.5;
  localparam real RING_HALF = 20.0;
  localparam real GROUP_HALF [4] = '{3.5, 3.5, 3.5, 10.0};

  logic       core_clk;
  logic       ring_clk;
  logic       scan_clk;
  logic [3:0] grp_clk;
  logic       rst_n;

  initial begin
    core_clk = 1'b0;
    #0.9;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #4.4;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_clock
    initial begin
      grp_clk[g] = 1'b0;
      #(0.8 + 1.1 * g);
      forever #(GROUP_HALF[g]) grp_clk[g] = ~grp_clk[g];
    end
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic [63:0] rec_data;
  logic        rec_valid;
  logic [7:0]  ring_in;
  logic        ring_in_frame;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic [19:0] scan_out;

  mds_top dut (
    .grp_clk0       (grp_clk[0]),
    .grp_clk1       (grp_clk[1]),
    .grp_clk2       (grp_clk[2]),
    .grp_clk3       (grp_clk[3]),
    .samp0_data     (24'd0),
    .samp1_data     (24'd0),
    .samp2_data     (24'd0),
    .samp3_data     (24'd0),
    .samp0_valid    (1'b1),
    .samp1_valid    (1'b1),
    .samp2_valid    (1'b1),
    .samp3_valid    (1'b1),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------------------

  byte unsigned out_bytes [$];
  realtime      last_byte_edge;

  task automatic send_frame(input byte unsigned frame_bytes [$]);
    out_bytes.delete();
    for (int i = 0; i <= frame_bytes.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        out_bytes.push_back(ring_out);
      end
      if (i < frame_bytes.size()) begin
        ring_in_frame = 1'b1;
        ring_in       = frame_bytes[i];
      end else begin
        ring_in_frame = 1'b0;
        ring_in       = 8'h00;
      end
      if (i == 5) begin
        last_byte_edge = $realtime + RING_HALF;
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    send_frame('{8'h4D, {1'b1, address}, value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    send_frame('{8'h4D, {1'b0, address}, 8'h00, 8'h00, 8'h00, 8'h00});
    value = {out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2]};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Latency probes
  // ----------------------------------------------------------------------------

  // Restart counts to the first grp_clk edge with group_ready high, where the
  // first sample is taken. Stop counts to stop_ack, which the group raises
  // after its clock gate has closed, so it bounds the stop latency.
  realtime ready_time [4];
  realtime ack_time   [4];

  for (genvar g = 0; g < 4; g++) begin : g_probe
    initial begin
      forever begin
        @(posedge dut.group_ready[g]);
        @(posedge grp_clk[g]);
        ready_time[g] = $realtime;
      end
    end

    initial begin
      forever begin
        @(posedge dut.stop_ack[g]);
        ack_time[g] = $realtime;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  logic [31:0] value;
  realtime     command_edge;
  real         cycles;
  bit          rec_seen;

  always @(posedge core_clk) begin
    if (rec_valid || rec_data != 64'd0) begin
      rec_seen <= 1'b1;
    end
  end

  initial begin
    passed        = 0;
    failed        = 0;
    rec_seen      = 1'b0;
    ring_in       = 8'h00;
    ring_in_frame = 1'b0;
    rst_n         = 1'b1;
    #1;
    rst_n = 1'b0;

    // Ports closed while in reset
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in       = 8'h5A;
    repeat (2) @(negedge ring_clk);
    check(!ring_out_frame && ring_out == 8'h00 && !rec_valid, "ports closed in reset");
    check(scan_out[19:16] == 4'b0000, "top scan outputs tied low");
    check(!$isunknown(scan_out), "scan outputs known in reset");
    ring_in_frame = 1'b0;
    ring_in       = 8'h00;
    #100;
    rst_n = 1'b1;
    idle(20);

    // Register access through the top
    ring_read(7'h00, value);
    check(value == 32'h4D44_5301, "ID through the top");
    ring_read(7'h02, value);
    check(value == 32'h0000_00F0, "all groups stopped after reset");

    // Start every group, then measure each restart latency
    ring_write(7'h03, 32'h0000_0208);
    ring_write(7'h01, 32'h0000_00F0);
    command_edge = last_byte_edge;
    idle(40);
    for (int g = 0; g < 4; g++) begin
      cycles = (ready_time[g] - command_edge) / (2.0 * GROUP_HALF[g]);
      $display("group %0d restart %0.1f grp_clk cycles", g, cycles);
      check(ready_time[g] > command_edge && cycles <= 32.0, $sformatf("group %0d restart within 32 grp_clk cycles", g));
    end
    ring_read(7'h02, value);
    check(value[7:0] == 8'h0F, "all groups running");

    // Group reads of running groups
    ring_write(7'h08, 32'h0000_1001);
    idle(4);
    ring_read(7'h0A, value);
    check(value == 32'h0, "group 1 read completed");
    ring_read(7'h09, value);
    check(value != 32'h0, "group 1 position counts");
    ring_write(7'h08, 32'h0000_3004);
    idle(4);
    ring_read(7'h09, value);
    check(value[0] && !value[1], "group 3 status running");

    // Stop groups 2 and 3, measuring to stop_ack
    ring_write(7'h01, 32'h0000_000C);
    command_edge = last_byte_edge;
    idle(20);
    for (int g = 2; g < 4; g++) begin
      cycles = (ack_time[g] - command_edge) / (2.0 * CORE_HALF);
      $display("group %0d stop_ack %0.1f core_clk cycles after the command", g, cycles);
      check(ack_time[g] > command_edge, $sformatf("group %0d acknowledged the stop", g));
    end
    ring_read(7'h02, value);
    check(value[7:0] == 8'hC3, "groups 2 and 3 stopped");

    // Read of a stopped group answered by the top
    ring_write(7'h08, 32'h0000_2000);
    ring_read(7'h0A, value);
    check(value == 32'h2, "stopped group answered at once");

    // Restart group 2 after its stop
    ring_write(7'h01, 32'h0000_0040);
    command_edge = last_byte_edge;
    idle(20);
    cycles = (ready_time[2] - command_edge) / (2.0 * GROUP_HALF[2]);
    $display("group 2 second restart %0.1f grp_clk cycles", cycles);
    check(cycles > 0.0 && cycles <= 32.0, "group 2 restart within 32 grp_clk cycles");
    ring_read(7'h02, value);
    check(value[7:0] == 8'h87, "group 2 running again");

    // Clean samples give no record
    ring_read(7'h0C, value);
    check(value == 32'h0, "log empty");
    ring_read(7'h10, value);
    check(value == 32'h0, "no records");
    check(!rec_seen, "rec_valid and rec_data stayed low");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
