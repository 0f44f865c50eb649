// ----------------------------------------------------------------------------
// mds_ring_node_tb.sv  Ring node unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_ring_node_tb;

  localparam real RING_HALF = 20.0;
  localparam real CORE_HALF = 3.5;

  // ----------------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------------

  logic ring_clk;
  logic core_clk;
  logic rst_n = 1'b0;
  logic [3:0] grp_clk;

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    core_clk = 1'b0;
    #1.7;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_clock
    initial begin
      grp_clk[g] = 1'b0;
      #(0.9 * g);
      forever #(3.6 + 0.7 * g) grp_clk[g] = ~grp_clk[g];
    end
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic [7:0]   ring_in;
  logic         ring_in_frame;
  logic [7:0]   ring_out;
  logic         ring_out_frame;
  logic [19:0]  cfg_threshold;
  logic [15:0]  cfg_min_len;
  logic [7:0]   close_gap;
  logic [15:0]  dropout_length;
  logic [3:0]   dropout_tracks;
  logic [15:0]  scratch_length;
  logic [3:0]   scratch_tracks;
  logic [3:0]   command_stop;
  logic [3:0]   command_start;
  logic [1:0]   command_count;
  logic [1:0]   command_seen;
  logic [3:0]   cfg_freeze;
  logic [3:0]   group_running;
  logic [3:0]   group_stopped;
  logic [31:0]  record_count;
  logic [31:0]  early_count;
  logic [3:0]   rd_req;
  logic [43:0]  rd_addr;
  logic [3:0]   rd_ack;
  logic [127:0] rd_data;
  logic         log_hold;
  logic         log_capture;
  logic         log_consume;
  logic         log_loaded;
  logic [63:0]  log_data;
  logic [8:0]   log_unread;
  logic [15:0]  log_overrun_count;
  logic         log_overrun;

  mds_ring_node dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (rst_n),
    .scan_en           (1'b0),
    .ring_in           (ring_in),
    .ring_in_frame     (ring_in_frame),
    .ring_out          (ring_out),
    .ring_out_frame    (ring_out_frame),
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .cfg_threshold     (cfg_threshold),
    .cfg_min_len       (cfg_min_len),
    .close_gap         (close_gap),
    .dropout_length    (dropout_length),
    .dropout_tracks    (dropout_tracks),
    .scratch_length    (scratch_length),
    .scratch_tracks    (scratch_tracks),
    .command_stop      (command_stop),
    .command_start     (command_start),
    .command_count     (command_count),
    .command_seen      (command_seen),
    .cfg_freeze        (cfg_freeze),
    .group_running     (group_running),
    .group_stopped     (group_stopped),
    .record_count      (record_count),
    .early_count       (early_count),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .log_hold          (log_hold),
    .log_capture       (log_capture),
    .log_consume       (log_consume),
    .log_loaded        (log_loaded),
    .log_data          (log_data),
    .log_unread        (log_unread),
    .log_overrun_count (log_overrun_count),
    .log_overrun       (log_overrun)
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
  // Sequencer model
  // ----------------------------------------------------------------------------

  // Takes every command one core cycle after its copy arrives, unless the
  // test holds it back
  logic hold_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= '0;
    end else if (!hold_seen) begin
      command_seen <= command_count;
    end
  end

  // ----------------------------------------------------------------------------
  // Group read port models
  // ----------------------------------------------------------------------------

  int         read_delay [4];
  logic [7:0] reads_seen [4];

  for (genvar g = 0; g < 4; g++) begin : g_group_model
    logic [1:0] req_sync;
    logic        ack_q;
    logic [31:0] data_q;
    logic [7:0]  reads_q;
    int          wait_count;

    always_ff @(posedge grp_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        req_sync   <= '0;
        ack_q      <= 1'b0;
        data_q     <= '0;
        reads_q    <= '0;
        wait_count <= 0;
      end else begin
        req_sync <= {req_sync[0], rd_req[g]};
        if (req_sync[1] != ack_q) begin
          if (wait_count >= read_delay[g]) begin
            data_q        <= {4'hA, 2'(g), 15'd0, rd_addr[11*g +: 11]};
            ack_q         <= ~ack_q;
            wait_count    <= 0;
            reads_q       <= reads_q + 8'd1;
          end else begin
            wait_count <= wait_count + 1;
          end
        end
      end
    end

    assign reads_seen[g]        = reads_q;
    assign rd_ack[g]            = ack_q;
    assign rd_data[32*g +: 32] = data_q;
  end

  // ----------------------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------------------

  // Bytes are driven at the falling edge. The node's output for byte i is
  // sampled at the falling edge that drives byte i + 1.
  byte unsigned out_bytes [$];
  bit           frame_ok;

  task automatic send_frame(input byte unsigned frame_bytes [$]);
    out_bytes.delete();
    frame_ok = 1'b1;
    for (int i = 0; i <= frame_bytes.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        if (!ring_out_frame) begin
          frame_ok = 1'b0;
        end
        out_bytes.push_back(ring_out);
      end
      if (i < frame_bytes.size()) begin
        ring_in_frame = 1'b1;
        ring_in       = frame_bytes[i];
      end else begin
        ring_in_frame = 1'b0;
        ring_in       = 8'h00;
      end
    end
    @(negedge ring_clk);
    if (ring_out_frame) begin
      frame_ok = 1'b0;
    end
  endtask

  function automatic bit output_is(input byte unsigned expected [$]);
    return out_bytes == expected;
  endfunction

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
  // Log and count inputs
  // ----------------------------------------------------------------------------

  int capture_count;
  int consume_count;
  int hold_count;
  int hold_misses;

  always_ff @(posedge ring_clk) begin
    if (log_capture) begin
      capture_count <= capture_count + 1;
    end
    if (log_consume) begin
      consume_count <= consume_count + 1;
    end
    if (log_hold) begin
      hold_count <= hold_count + 1;
    end
    if ((log_capture || log_consume) && !log_hold) begin
      hold_misses <= hold_misses + 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  logic [31:0] value;
  realtime     write_time;
  realtime     copy_time;
  logic [1:0]  count_before;

  initial begin
    passed            = 0;
    failed            = 0;
    capture_count     = 0;
    consume_count     = 0;
    hold_count        = 0;
    hold_misses       = 0;
    hold_seen         = 1'b0;
    ring_in           = '0;
    ring_in_frame     = 1'b0;
    cfg_freeze        = '0;
    group_running     = '0;
    group_stopped     = 4'hF;
    record_count      = 32'h0000_1234;
    early_count       = 32'h0000_0042;
    log_loaded        = 1'b0;
    log_data          = 64'h0123_4567_89AB_CDEF;
    log_unread        = 9'd0;
    log_overrun_count = 16'd0;
    log_overrun       = 1'b0;
    for (int g = 0; g < 4; g++) begin
      read_delay[g] = 1;
    end

    // Power-up reset, low from time 0, so no clear edge is seen. The frame
    // strobe and bytes stay low even with ring input active.
    #51;
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in       = 8'hFF;
    repeat (3) begin
      @(negedge ring_clk);
      check(ring_out_frame == 1'b0 && ring_out == 8'h00, "ring output held low in reset");
    end
    ring_in_frame = 1'b0;
    ring_in       = 8'h00;
    @(negedge ring_clk);
    rst_n = 1'b1;
    idle(4);

    // Register map defaults
    ring_read(7'h00, value);
    check(value == 32'h4D44_5301, "ID");
    check(frame_ok, "read frame strobe delayed by one cycle");
    check(out_bytes[0] == 8'h4D && out_bytes[1] == 8'h00, "read frame header passes");
    ring_read(7'h03, value);
    check(value == 32'h0000_0208, "DETECT_CFG default");
    ring_read(7'h04, value);
    check(value == 32'h0000_0010, "CLOSE_CFG default");
    ring_read(7'h05, value);
    check(value == 32'h0003_0200, "DROPOUT_CFG default");
    ring_read(7'h06, value);
    check(value == 32'h0002_0400, "SCRATCH_CFG default");
    ring_read(7'h01, value);
    check(value == 32'h0, "COMMAND reads 0");
    ring_read(7'h07, value);
    check(value == 32'h0, "unlisted address reads 0");
    ring_read(7'h7F, value);
    check(value == 32'h0, "top address reads 0");
    ring_read(7'h02, value);
    check(value == 32'h0000_00F0, "STATUS after reset, all stopped");
    check(cfg_threshold == {4{5'd8}} && cfg_min_len == {4{4'd2}}, "group copies reset");
    check(close_gap == 8'd16 && dropout_length == 16'd512 && dropout_tracks == 4'd3, "core copies reset");
    check(scratch_length == 16'd1024 && scratch_tracks == 4'd2, "scratch copies reset");

    // Foreign frames pass unchanged
    send_frame('{8'h12, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44});
    check(frame_ok && output_is('{8'h12, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44}), "foreign frame passes");
    send_frame('{8'h4C, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77});
    check(frame_ok && out_bytes.size() == 9 && out_bytes[8] == 8'h77, "long foreign frame passes");

    // Short write frame to this node has no effect
    send_frame('{8'h4D, 8'h83, 8'h1F, 8'h0F, 8'h00});
    check(frame_ok && output_is('{8'h4D, 8'h83, 8'h1F, 8'h0F, 8'h00}), "short frame passes");
    ring_read(7'h03, value);
    check(value == 32'h0000_0208, "short write frame ignored");

    // Write frame passes unchanged and takes effect at byte 5
    fork
      ring_write(7'h03, 32'h0000_0A15);
      begin
        repeat (6) @(negedge ring_clk);
        check(dut.threshold_q == 5'd8, "write not yet done while byte 5 is on ring_in");
        @(posedge ring_clk);
        write_time = $realtime;
        #0.1;
        check(dut.threshold_q == 5'h15 && dut.min_len_q == 4'hA, "write done at the edge of byte 5");
      end
    join
    check(output_is('{8'h4D, 8'h83, 8'h15, 8'h0A, 8'h00, 8'h00}), "write frame passes unchanged");
    ring_read(7'h03, value);
    check(value == 32'h0000_0A15, "DETECT_CFG read back");
    check(cfg_threshold == {4{5'h15}} && cfg_min_len == {4{4'hA}}, "group copies follow");

    // Other configuration registers and their core copies
    ring_write(7'h04, 32'hFFFF_FF21);
    ring_write(7'h05, 32'hFFF7_0123);
    ring_write(7'h06, 32'h0001_0456);
    idle(2);
    check(close_gap == 8'h21, "CLOSE_CFG core copy");
    check(dropout_length == 16'h0123 && dropout_tracks == 4'h7, "DROPOUT_CFG core copy");
    check(scratch_length == 16'h0456 && scratch_tracks == 4'h1, "SCRATCH_CFG core copy");
    ring_read(7'h05, value);
    check(value == 32'h0007_0123, "DROPOUT_CFG unused bits read 0");

    // Writes to read-only and unlisted registers are ignored
    ring_write(7'h00, 32'h1234_5678);
    ring_write(7'h10, 32'h1234_5678);
    ring_write(7'h0C, 32'h1234_5678);
    ring_read(7'h00, value);
    check(value == 32'h4D44_5301, "ID not writable");
    ring_read(7'h10, value);
    check(value == 32'h0000_1234, "RECORD_COUNT not writable");

    // Long read frame: first six bytes used, the rest pass
    send_frame('{8'h4D, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00, 8'hC3, 8'h3C});
    check(output_is('{8'h4D, 8'h04, 8'h21, 8'h00, 8'h00, 8'h00, 8'hC3, 8'h3C}), "long read frame");

    // Counters through the status copy
    record_count = 32'hDEAD_0001;
    early_count  = 32'h0000_0777;
    idle(8);
    ring_read(7'h10, value);
    check(value == 32'hDEAD_0001, "RECORD_COUNT");
    ring_read(7'h11, value);
    check(value == 32'h0000_0777, "EARLY_COUNT");

    // Command copy reaches core_clk within three core cycles of byte 5
    count_before = command_count;
    fork
      ring_write(7'h01, 32'h0000_0012);
      begin
        repeat (6) @(negedge ring_clk);
        @(posedge ring_clk);
        write_time = $realtime;
        wait (command_count != count_before);
        copy_time = $realtime;
      end
    join
    check(command_stop == 4'h2 && command_start == 4'h1, "command copy");
    check(copy_time - write_time <= 3.0 * 2.0 * CORE_HALF + 0.5, "command copy within 3 core cycles");
    $display("command copy latency %0.2f ns", copy_time - write_time);

    // Group read of a running group
    group_running = 4'b0101;
    group_stopped = 4'b1010;
    idle(8);
    ring_read(7'h02, value);
    check(value[7:0] == 8'hA5, "STATUS running and stopped");
    ring_write(7'h08, 32'h0000_2155);
    ring_read(7'h0A, value);
    idle(6);
    ring_read(7'h0A, value);
    check(value == 32'h0, "GROUP_STATUS idle after read");
    ring_read(7'h09, value);
    check(value == {4'hA, 2'd2, 15'd0, 11'h155}, "GROUP_DATA from group 2");
    check(reads_seen[2] == 1, "group 2 read once");

    // Group read of a stopped group is answered at once without access
    ring_write(7'h08, 32'h0000_1003);
    ring_read(7'h0A, value);
    check(value == 32'h2, "GROUP_STATUS answered while stopped");
    ring_read(7'h09, value);
    check(value == 32'h0, "GROUP_DATA 0 for a stopped group");
    check(reads_seen[1] == 0, "stopped group not accessed");

    // Read while busy is ignored
    read_delay[0] = 250;
    ring_write(7'h08, 32'h0000_0011);
    ring_read(7'h02, value);
    check(value[11:8] == 4'b0001, "STATUS read busy on group 0");
    ring_write(7'h08, 32'h0000_2022);
    ring_read(7'h0A, value);
    check(value[0] == 1'b1, "GROUP_STATUS busy");

    // Stop of the group under read waits for the read to complete
    count_before = command_count;
    ring_write(7'h01, 32'h0000_0001);
    idle(2);
    check(command_count == count_before, "stop waits for outstanding read");
    ring_read(7'h01, value);
    check(command_count == count_before, "stop still waiting");
    wait (dut.busy_q == 1'b0);
    @(posedge ring_clk);
    write_time = $realtime;
    wait (command_count != count_before);
    copy_time = $realtime;
    check(command_stop == 4'h1 && command_start == 4'h0, "deferred stop issued");
    check(copy_time - write_time <= 3.0 * 2.0 * CORE_HALF + 0.5, "deferred stop within 3 core cycles of read completion");
    ring_read(7'h09, value);
    check(value == {4'hA, 2'd0, 15'd0, 11'h011}, "GROUP_DATA of the long read");
    check(reads_seen[0] == 1 && reads_seen[2] == 1, "busy read ignored");
    read_delay[0] = 1;

    // A command that does not stop the group under read is not held
    read_delay[2] = 150;
    ring_write(7'h08, 32'h0000_2001);
    count_before = command_count;
    ring_write(7'h01, 32'h0000_0002);
    idle(1);
    check(command_count != count_before, "stop of another group not held");
    wait (dut.busy_q == 1'b0);
    read_delay[2] = 1;
    idle(2);

    // Commands not yet seen by the sequencer keep a group inaccessible
    hold_seen = 1'b1;
    ring_write(7'h01, 32'h0000_0004);
    idle(10);
    ring_write(7'h08, 32'h0000_2044);
    ring_read(7'h0A, value);
    check(value == 32'h2, "read refused while the command is pending");
    check(reads_seen[2] == 2, "pending group not accessed");
    hold_seen = 1'b0;
    idle(10);
    ring_write(7'h08, 32'h0000_2045);
    idle(8);
    ring_read(7'h09, value);
    check(value == {4'hA, 2'd2, 15'd0, 11'h045}, "read accepted once the command is seen");

    // Configuration freeze of one group
    cfg_freeze = 4'b0010;
    ring_write(7'h03, 32'h0000_0307);
    idle(2);
    check(cfg_threshold[9:5] == 5'h15 && cfg_min_len[7:4] == 4'hA, "frozen group keeps its copy");
    check(cfg_threshold[4:0] == 5'h07 && cfg_min_len[3:0] == 4'h3, "other group copies follow");
    cfg_freeze = 4'b0000;
    idle(1);
    check(cfg_threshold[9:5] == 5'h07 && cfg_min_len[7:4] == 4'h3, "unfrozen group takes the latest copy");

    // Log reads: capture and consume only on LOG_DATA_HI
    log_loaded        = 1'b1;
    log_unread        = 9'd17;
    log_overrun_count = 16'h0102;
    hold_count        = 0;
    ring_read(7'h0D, value);
    check(value == 32'h89AB_CDEF, "LOG_DATA_LO");
    check(capture_count == 0 && consume_count == 0, "LOG_DATA_LO consumes nothing");
    check(hold_count == 5, $sformatf("log held from byte 1 to byte 5 of LOG_DATA_LO (%0d cycles)", hold_count));
    hold_count = 0;
    ring_read(7'h0E, value);
    check(value == 32'h0123_4567, "LOG_DATA_HI");
    check(capture_count == 1 && consume_count == 1, "LOG_DATA_HI consumes");
    check(hold_count == 5, $sformatf("log held from byte 1 to byte 5 of LOG_DATA_HI (%0d cycles)", hold_count));
    check(hold_misses == 0, "capture and consume only while the log is held");
    hold_count = 0;
    ring_read(7'h0C, value);
    check(value == 32'h0102_0011, "LOG_STATUS");
    check(hold_count == 1, $sformatf("log held at byte 1 only of another read (%0d cycles)", hold_count));
    send_frame('{8'h4D, 8'h0E, 8'h00, 8'h00});
    check(consume_count == 1, "short LOG_DATA_HI frame consumes nothing");
    log_loaded = 1'b0;
    ring_read(7'h0E, value);
    check(value == 32'h0, "LOG_DATA_HI reads 0 with no entry");

    // Overrun flag clears on LOG_STATUS read, keeping a later overrun
    @(negedge ring_clk);
    log_overrun = 1'b1;
    @(negedge ring_clk);
    log_overrun = 1'b0;
    ring_read(7'h02, value);
    check(value[12] == 1'b1, "STATUS overrun flag set");
    ring_read(7'h0C, value);
    ring_read(7'h02, value);
    check(value[12] == 1'b0, "STATUS overrun flag cleared by LOG_STATUS");
    fork
      ring_read(7'h0C, value);
      begin
        repeat (4) @(negedge ring_clk);
        log_overrun = 1'b1;
        @(negedge ring_clk);
        log_overrun = 1'b0;
      end
    join
    ring_read(7'h02, value);
    check(value[12] == 1'b1, "overrun during LOG_STATUS frame kept");

    // Ring reset in mid-frame
    fork
      send_frame('{8'h4D, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
      begin
        repeat (3) @(negedge ring_clk);
        rst_n = 1'b0;
        #1;
        check(ring_out_frame == 1'b0 && ring_out == 8'h00, "reset clears ring output at once");
        #100;
        rst_n = 1'b1;
      end
    join
    idle(4);
    ring_read(7'h03, value);
    check(value == 32'h0000_0208, "DETECT_CFG default after reset");

    // Frames running at the release of the reset
    ring_write(7'h04, 32'h0000_0021);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in       = 8'h5A;
    rst_n         = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_n   = 1'b1;
    ring_in = 8'h4D;
    send_frame('{8'h84, 8'h33, 8'h00, 8'h00, 8'h00, 8'h00});
    check(frame_ok && output_is('{8'h84, 8'h33, 8'h00, 8'h00, 8'h00, 8'h00}), "write frame running at the release passes");
    check(dut.close_gap_q == 8'd16, "write frame running at the release not served");
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in       = 8'h5A;
    rst_n         = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_n   = 1'b1;
    ring_in = 8'h4D;
    send_frame('{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55});
    check(frame_ok && output_is('{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55}), "read frame running at the release passes");

    // Strobe low in the reset, frame from the first edge after the release
    @(negedge ring_clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    rst_n         = 1'b1;
    ring_in_frame = 1'b1;
    ring_in       = 8'h4D;
    send_frame('{8'h84, 8'h27, 8'h00, 8'h00, 8'h00, 8'h00});
    check(dut.close_gap_q == 8'h27, "frame from the first edge after the release served");
    ring_read(7'h04, value);
    check(value == 32'h0000_0027, "CLOSE_CFG read after the release");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
