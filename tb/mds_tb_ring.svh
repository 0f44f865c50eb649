// ----------------------------------------------------------------------------
// mds_tb_ring.svh  Register ring driver, monitor and access tasks
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Ring state
  // ----------------------------------------------------------------------------

  bit          ring_busy = 1'b0;
  bit          ring_in_replace = 1'b0;
  longint      ring_last_byte = -10;
  longint      release_ring = 0;
  bit          ring_aborted = 1'b0;
  int          ring_group_polls = 2;

  bit          expect_frame = 1'b0;
  logic [7:0]  expect_byte = '0;
  bit          expect_replace = 1'b0;
  logic [7:0]  reply_byte [8];
  int          reply_count = 0;

  longint      edge_ps = 0;
  longint      edge_ring = 0;
  longint      edge_grp [GROUPS] = '{0, 0, 0, 0};
  longint      edge_invalid [GROUPS] = '{0, 0, 0, 0};
  longint      edge_bus [GROUPS] = '{0, 0, 0, 0};
  int          pause_on_write = 0;
  event        write_edge;

  // ----------------------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    expect_frame   = ring_in_frame;
    expect_byte    = ring_in;
    expect_replace = ring_in_replace;
  end

  // The ring domain stays in reset for three ring_clk edges after rst_n
  // rises, and its outputs are held at 0 until then. In scan mode rst_n
  // acts directly.
  function automatic bit ring_in_reset();
    return !rst_n || !scan_mode && ring_cycle - release_ring <= 3;
  endfunction

  always @(negedge ring_clk) begin
    if (checks_on) begin
      if (ring_in_reset()) begin
        if (ring_out_frame !== 1'b0 || ring_out !== 8'h00) begin
          fail($sformatf("ring output %b/%h while in reset", ring_out_frame, ring_out));
        end
      end else if (ring_out_frame !== expect_frame) begin
        fail($sformatf("ring_out_frame %b, expected %b one cycle after ring_in_frame", ring_out_frame, expect_frame));
      end else if (expect_frame && !expect_replace && ring_out !== expect_byte) begin
        fail($sformatf("ring_out %h, expected %h passed through", ring_out, expect_byte));
      end
    end

    if (ring_out_frame === 1'b1) begin
      if (reply_count < 8) begin
        reply_byte[reply_count] = ring_out;
      end
      reply_count++;
    end else begin
      reply_count = 0;
    end
  end

  // ----------------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------------

  // Frames are driven by one process; the access tasks hand it a request.
  // A frame with start >= 0 has its byte 0 registered at that ring edge.
  logic [63:0] request_bytes = '0;
  int          request_length = 0;
  longint      request_start = -1;
  bit          request_valid = 1'b0;
  logic [31:0] request_reply = '0;

  task automatic ring_frame(input logic [63:0] bytes, input int length, input longint start,
                            output logic [31:0] reply);
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy      = 1'b1;
    request_bytes  = bytes;
    request_length = length;
    request_start  = start;
    request_valid  = 1'b1;
    wait (!request_valid);
    reply     = request_reply;
    ring_busy = 1'b0;
  endtask

  initial begin
    bit     is_read;
    longint start;
    forever begin
      wait (request_valid);
      ring_aborted  = 1'b0;
      request_reply = '0;
      start         = request_start;

      @(negedge ring_clk);
      if (start < 0) begin
        start = ring_cycle + 1;
      end
      if (start < ring_last_byte + 2) begin
        start = ring_last_byte + 2;
      end
      while (ring_cycle < start - 1) begin
        @(negedge ring_clk);
      end

      is_read = (request_bytes[7:0] == NODE) && !request_bytes[15] && (request_length >= 6);
      for (int i = 0; i < request_length; i++) begin
        if (i > 0) begin
          @(negedge ring_clk);
        end
        if (!rst_n) begin
          ring_aborted = 1'b1;
          break;
        end
        ring_in_frame   = 1'b1;
        ring_in         = request_bytes[8*i +: 8];
        ring_in_replace = is_read && (i >= 2) && (i <= 5);
        if (i == request_length - 1 && pause_on_write > 0) begin
          for (int g = 0; g < GROUPS; g++) begin
            drive_pause[g] = pause_on_write;
          end
          pause_on_write = 0;
        end
      end

      if (!ring_aborted) begin
        @(posedge ring_clk);
        edge_ps   = now_ps();
        edge_ring = start + request_length - 1;
        for (int g = 0; g < GROUPS; g++) begin
          edge_grp[g]     = grp_cycle[g];
          edge_invalid[g] = invalid_count[g];
          edge_bus[g]     = bus_count[g];
        end
        -> write_edge;
        @(negedge ring_clk);
      end
      ring_in_frame   = 1'b0;
      ring_in         = '0;
      ring_in_replace = 1'b0;
      ring_last_byte  = ring_aborted ? ring_cycle : start + request_length - 1;
      @(posedge ring_clk);

      if (!rst_n) begin
        ring_aborted = 1'b1;
      end
      if (!ring_aborted && is_read) begin
        if (reply_count < 6) begin
          fail($sformatf("read frame of register %h came back with %0d bytes", request_bytes[14:8], reply_count));
        end
        request_reply = {reply_byte[5], reply_byte[4], reply_byte[3], reply_byte[2]};
      end
      request_valid = 1'b0;
    end
  end

  // Drives a six-byte frame straight onto the ring with byte 0 registered
  // at ring edge first, also while rst_n is low. The reply of a read is left
  // in reply_byte.
  task automatic raw_frame(input logic [47:0] bytes, input longint first, input bit read = 1'b0);
    while (ring_cycle < first - 1) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < 6; i++) begin
      ring_in_frame   = 1'b1;
      ring_in         = bytes[8*i +: 8];
      ring_in_replace = read && (i >= 2);
      @(negedge ring_clk);
    end
    ring_in_frame   = 1'b0;
    ring_in         = '0;
    ring_in_replace = 1'b0;
    ring_last_byte  = first + 5;
  endtask

  task automatic reg_write_at(input logic [6:0] address, input logic [31:0] value, input longint start);
    logic [31:0] unused;
    ring_frame({16'h0000, value, 1'b1, address, NODE}, 6, start, unused);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
    reg_write_at(address, value, -1);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    ring_frame({16'h0000, 32'h0000_0000, 1'b0, address, NODE}, 6, -1, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (!ring_aborted && value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_field(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (!ring_aborted && (value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h in the bits %h", what, address, value, expected, mask));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Commands and status
  // ----------------------------------------------------------------------------

  task automatic command(input logic [3:0] stop_mask, input logic [3:0] start_mask);
    reg_write(REG_COMMAND, {24'h0, start_mask, stop_mask});
  endtask

  task automatic command_at(input logic [3:0] stop_mask, input logic [3:0] start_mask, input longint start);
    reg_write_at(REG_COMMAND, {24'h0, start_mask, stop_mask}, start);
  endtask

  task automatic wait_groups(input logic [3:0] running, input logic [3:0] stopped, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!ring_aborted && (status[3:0] & running) != running && polls < 40
               || !ring_aborted && (status[7:4] & stopped) != stopped && polls < 40);
    if (!ring_aborted && ((status[3:0] & running) != running || (status[7:4] & stopped) != stopped)) begin
      fail($sformatf("%s: STATUS %h after %0d reads, waiting for running %b stopped %b",
                     what, status, polls, running, stopped));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Group reads
  // ----------------------------------------------------------------------------

  logic [31:0] group_status = '0;
  longint      read_edge_invalid [GROUPS] = '{0, 0, 0, 0};
  longint      read_edge_bus [GROUPS] = '{0, 0, 0, 0};

  // Group reads are run by one process; the tasks hand it a request.
  int          group_request_group = 0;
  int          group_request_item = 0;
  longint      group_request_start = -1;
  bit          group_request_valid = 1'b0;
  logic [31:0] group_reply = '0;
  bit          group_reply_stopped = 1'b0;
  bit          group_busy = 1'b0;

  task automatic group_read_at(input int g, input int item, input longint start,
                               output logic [31:0] data, output bit stopped);
    while (group_busy) begin
      @(negedge ring_clk);
    end
    group_busy          = 1'b1;
    group_request_group = g;
    group_request_item  = item;
    group_request_start = start;
    group_request_valid = 1'b1;
    wait (!group_request_valid);
    data       = group_reply;
    stopped    = group_reply_stopped;
    group_busy = 1'b0;
  endtask

  initial begin
    logic [31:0] unused;
    int          polls;
    int          g;
    int          item;
    forever begin
      wait (group_request_valid);
      g    = group_request_group;
      item = group_request_item;
      group_reply         = '0;
      group_reply_stopped = 1'b0;
      ring_frame({16'h0000, 18'h0, 2'(g), 1'b0, 11'(item), 1'b1, REG_GROUP_READ, NODE}, 6,
                 group_request_start, unused);
      for (int h = 0; h < GROUPS; h++) begin
        read_edge_invalid[h] = edge_invalid[h];
        read_edge_bus[h]     = edge_bus[h];
      end
      polls = 0;
      if (!ring_aborted) begin
        do begin
          ring_frame({16'h0000, 32'h0, 1'b0, REG_GROUP_STATUS, NODE}, 6, -1, group_status);
          polls++;
        end while (!ring_aborted && group_status[0] && polls < 60);
      end
      if (!ring_aborted) begin
        if (group_status[0]) begin
          fail($sformatf("group %0d read of %h still busy after %0d polls", g, item, polls));
        end else if (polls > ring_group_polls && !grp_hold[g]) begin
          fail($sformatf("group %0d read of %h took %0d polls, more than 3 ring_clk plus 6 grp_clk cycles",
                         g, item, polls));
        end
        group_reply_stopped = group_status[1];
        ring_frame({16'h0000, 32'h0, 1'b0, REG_GROUP_DATA, NODE}, 6, -1, group_reply);
        if (!ring_aborted && group_reply_stopped && group_reply !== 32'h0) begin
          fail($sformatf("group %0d read answered while stopped with data %h", g, group_reply));
        end
      end
      group_request_valid = 1'b0;
    end
  end

  task automatic group_read(input int g, input int item, output logic [31:0] data, output bit stopped);
    group_read_at(g, item, -1, data, stopped);
  endtask

  task automatic group_read_running(input int g, input int item, output logic [31:0] data);
    bit stopped;
    int tries;
    tries = 0;
    do begin
      group_read(g, item, data, stopped);
      tries++;
    end while (stopped && !ring_aborted && tries < 20);
    if (stopped && !ring_aborted) begin
      fail($sformatf("group %0d read of %h answered as stopped %0d times", g, item, tries));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Log
  // ----------------------------------------------------------------------------

  task automatic log_read(output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    high = '0;
    reg_read(REG_LOG_DATA_LO, low);
    if (!ring_aborted) begin
      reg_read(REG_LOG_DATA_HI, high);
    end
    entry = {high, low};
  endtask
