// ----------------------------------------------------------------------------
// mds_fourstate_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_fourstate_tb;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam int         GROUPS          = 4;
  localparam real        RESET_NS        = 100.0;
  localparam logic [7:0] NODE            = 8'h4D;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_COMMAND     = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_GROUP_READ  = 7'h08;
  localparam logic [6:0] REG_GROUP_DATA  = 7'h09;
  localparam logic [6:0] REG_LOG_STATUS  = 7'h0C;
  localparam logic [6:0] REG_LOG_DATA_LO = 7'h0D;
  localparam logic [6:0] REG_LOG_DATA_HI = 7'h0E;
  localparam logic [6:0] REG_RECORDS     = 7'h10;

  // ----------------------------------------------------------------------------
  // Ports and clocks
  // ----------------------------------------------------------------------------

  logic [GROUPS-1:0] grp_clk = '0;
  logic [23:0]       samp_data [GROUPS];
  logic [GROUPS-1:0] samp_valid = '0;
  logic              core_clk = 1'b0;
  logic              rst_n;
  logic [63:0]       rec_data;
  logic              rec_valid;
  logic              rec_ready = 1'b1;
  logic              ring_clk = 1'b0;
  logic [7:0]        ring_in = '0;
  logic              ring_in_frame = 1'b0;
  logic [7:0]        ring_out;
  logic              ring_out_frame;
  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [19:0]       scan_in = '0;
  logic [19:0]       scan_out;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      samp_data[g] = '0;
    end
  end

  always #3.5 core_clk = ~core_clk;
  always #20.0 ring_clk = ~ring_clk;
  always #20.0 scan_clk = ~scan_clk;

  initial #1.1 forever #3.500 grp_clk[0] = ~grp_clk[0];
  initial #2.3 forever #3.502 grp_clk[1] = ~grp_clk[1];
  initial #3.7 forever #3.506 grp_clk[2] = ~grp_clk[2];
  initial #5.9 forever #3.510 grp_clk[3] = ~grp_clk[3];

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  mds_top dut (
    .grp_clk0       (grp_clk[0]),
    .grp_clk1       (grp_clk[1]),
    .grp_clk2       (grp_clk[2]),
    .grp_clk3       (grp_clk[3]),
    .samp0_data     (samp_data[0]),
    .samp1_data     (samp_data[1]),
    .samp2_data     (samp_data[2]),
    .samp3_data     (samp_data[3]),
    .samp0_valid    (samp_valid[0]),
    .samp1_valid    (samp_valid[1]),
    .samp2_valid    (samp_valid[2]),
    .samp3_valid    (samp_valid[3]),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Unknown values
  // ----------------------------------------------------------------------------

  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  // The partition outputs are checked as well, because the partition is
  // hardened and its ports are a boundary of their own.
  task automatic check_controls();
    if (unknown(rec_valid))      fail($sformatf("rec_valid is %b", rec_valid));
    if (unknown(ring_out_frame)) fail($sformatf("ring_out_frame is %b", ring_out_frame));
    if (unknown(ring_out))       fail($sformatf("ring_out is %b", ring_out));
    if (unknown(scan_out))       fail($sformatf("scan_out is %b", scan_out));
    if (rec_valid === 1'b1 && unknown(rec_data)) begin
      fail($sformatf("rec_data is %h while rec_valid is high", rec_data));
    end
    if (unknown(dut.group_evt_valid)) fail($sformatf("evt_valid of the groups is %b", dut.group_evt_valid));
    if (unknown(dut.stop_ack))        fail($sformatf("stop_ack of the groups is %b", dut.stop_ack));
    if (unknown(dut.group_ready))     fail($sformatf("group_ready of the groups is %b", dut.group_ready));
    if (unknown(dut.rd_ack))          fail($sformatf("rd_ack of the groups is %b", dut.rd_ack));
    for (int g = 0; g < GROUPS; g++) begin
      if (dut.group_evt_valid[g] === 1'b1 && unknown(dut.group_evt_data[43*g +: 43])) begin
        fail($sformatf("evt_data of group %0d is %h while evt_valid is high", g, dut.group_evt_data[43*g +: 43]));
      end
    end
  endtask

  // Async clears act at once, so the check starts shortly after rst_n falls
  // and runs every nanosecond to the end.
  initial begin
    #10.0;
    checking = 1'b1;
    forever begin
      check_controls();
      #1.0;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------------------

  logic [7:0] reply [6];
  int         reply_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (reply_count < 6) begin
        reply[reply_count] = ring_out;
      end
      reply_count++;
    end else begin
      reply_count = 0;
    end
  end

  task automatic frame(input logic [47:0] bytes, output logic [31:0] value);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in       = bytes[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in       = '0;
    @(negedge ring_clk);
    value = {reply[5], reply[4], reply[3], reply[2]};
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame({data, 1'b1, address, NODE}, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    frame({32'h0, 1'b0, address, NODE}, value);
    if (unknown(value)) begin
      fail($sformatf("register %h reads %h", address, value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------------

  // Ideal PR4 levels from random bits, and zero samples on every track of
  // group 0 for a while, which the detector reads as a four-track dropout.
  bit         drive_on = 1'b0;
  int         zero_left = 0;
  logic [1:0] history [GROUPS][4];

  for (genvar g = 0; g < GROUPS; g++) begin : bus
    initial begin
      for (int t = 0; t < 4; t++) begin
        history[g][t] = 2'b00;
      end
    end

    always @(negedge grp_clk[g]) begin
      int level;
      int value;
      samp_valid[g] = drive_on;
      for (int t = 0; t < 4; t++) begin
        value = $urandom_range(0, 1);
        level = 16 * (value - history[g][t][1]);
        history[g][t] = {history[g][t][0], value[0]};
        if (g == 0 && zero_left > 0) begin
          level = 0;
        end
        samp_data[g][6*t +: 6] = level[5:0];
      end
      if (g == 0 && zero_left > 0 && drive_on) begin
        zero_left--;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  int records = 0;

  always @(posedge core_clk) begin
    if (rst_n && rec_valid === 1'b1 && rec_ready) begin
      records++;
      $display("%0.1f ns: record %h", $realtime, rec_data);
    end
  end

  initial begin
    logic [31:0] value;

    // reset, from an unknown level so that every clear sees its edge
    #1.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // idle registers and the empty log
    reg_read(REG_ID, value);
    if (value !== 32'h4D44_5301) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_read(REG_STATUS, value);
    reg_read(REG_LOG_STATUS, value);
    reg_read(REG_LOG_DATA_LO, value);
    reg_read(REG_LOG_DATA_HI, value);
    reg_read(REG_RECORDS, value);

    // every group started, samples with a dropout
    reg_write(REG_COMMAND, 32'h0000_00F0);
    repeat (4) @(posedge ring_clk);
    drive_on = 1'b1;
    repeat (300) @(posedge grp_clk[0]);
    zero_left = 40;
    repeat (500) @(posedge grp_clk[0]);

    // group read, a soft reset of group 1, and the log
    reg_write(REG_GROUP_READ, {18'h0, 2'd2, 1'b0, 11'h000});
    repeat (4) @(posedge ring_clk);
    reg_read(REG_GROUP_DATA, value);
    reg_write(REG_COMMAND, 32'h0000_0022);
    repeat (20) @(posedge ring_clk);
    reg_read(REG_STATUS, value);
    reg_read(REG_LOG_STATUS, value);
    if (value[8:0] == 0) begin
      fail("no record reached the log, so the log read path was not exercised");
    end
    reg_read(REG_LOG_DATA_LO, value);
    reg_read(REG_LOG_DATA_HI, value);
    reg_read(REG_LOG_STATUS, value);
    drive_on = 1'b0;
    repeat (10) @(posedge ring_clk);

    $display("%0d records, %0d errors", records, errors);
    if (errors == 0 && records > 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    if (records == 0) begin
      $display("error: no record came out");
    end
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

  initial begin
    #200000.0;
    $display("error: watchdog");
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

endmodule
