// ----------------------------------------------------------------------------
// mds_group_tb.sv  Unit bench of the group partition
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The bench gives its variables declared start values, models the pin and
// reset timing with blocking assignments on clock edges, runs the group
// clock from a variable half period, and passes tracks as int. The
// partition's own reset nets are sampled on its gated clock to count edges
// under reset.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

module mds_group_tb #(
  parameter int SURVIVOR_DEPTH = 12
);

  localparam int LATENCY        = SURVIVOR_DEPTH + 5;
  localparam int FILL           = 2 * SURVIVOR_DEPTH + 5;
  localparam int PATTERN_SIZE   = 16384;

  localparam logic [23:0] HALF_RANGE = 24'h800000;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // The core period is unrelated to the group period on purpose
  real grp_half  = 3.5;
  real core_half = 3.13;

  logic grp_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(grp_half) grp_clk = !grp_clk;
  always #(core_half) core_clk = !core_clk;

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic [23:0] samp_data     = '0;
  logic        samp_valid    = 1'b0;
  logic        rst_n         = 1'b0;
  logic [42:0] evt_data;
  logic        evt_valid;
  logic        evt_ready     = 1'b0;
  logic        stop_req      = 1'b1;
  logic        grp_reset_req = 1'b1;
  logic        stop_ack;
  logic        group_ready;
  logic        stop_done;
  logic [4:0]  cfg_threshold = 5'd8;
  logic [3:0]  cfg_min_len   = 4'd2;
  logic        rd_req        = 1'b0;
  logic [10:0] rd_addr       = '0;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [3:0]  scan_out;

  mds_group #(
    .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
  ) dut (
    .grp_clk       (grp_clk),
    .samp_data     (samp_data),
    .samp_valid    (samp_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .stop_req      (stop_req),
    .grp_reset_req (grp_reset_req),
    .stop_ack      (stop_ack),
    .group_ready   (group_ready),
    .stop_done     (stop_done),
    .cfg_threshold (cfg_threshold),
    .cfg_min_len   (cfg_min_len),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  bit stop_marker_late = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  function automatic bit is_before(input logic [23:0] first, input logic [23:0] second);
    logic [23:0] distance;
    distance = second - first;
    return distance != 24'd0 && distance < HALF_RANGE;
  endfunction

  function automatic logic [23:0] earlier(input logic [23:0] first, input logic [23:0] second);
    return is_before(second, first) ? second : first;
  endfunction

  // ----------------------------------------------------------------------------
  // Reliability pattern
  // ----------------------------------------------------------------------------

  // The detectors' outputs are forced, so that each output position gets a
  // chosen reliability. After a detector step for the sample at position p,
  // the output belongs to position p - LATENCY.
  logic [4:0]  pattern [4][PATTERN_SIZE];
  logic [19:0] forced_reliability = {4{5'd31}};

  initial begin
    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < PATTERN_SIZE; q++) begin
        pattern[t][q] = 5'd31;
      end
    end
    force dut.reliability = forced_reliability;
  end

  task automatic set_run(input int track, input int first, input int last, input int low);
    for (int q = first; q <= last; q++) begin
      pattern[track][q % PATTERN_SIZE] = 5'(low + (q % 5));
    end
  endtask

  task automatic set_random_runs(input int first, input int last, input int percent);
    for (int q = first; q <= last; q++) begin
      for (int t = 0; t < 4; t++) begin
        pattern[t][q % PATTERN_SIZE] = ($urandom % 100 < percent) ? 5'($urandom % 8) : 5'(8 + $urandom % 24);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reference run detector and summarizer
  // ----------------------------------------------------------------------------

  logic [4:0]  reference_threshold  = 5'd8;
  int          reference_min_length = 2;
  bit          run_open       [4];
  logic [23:0] piece_start    [4];
  logic [4:0]  piece_minimum  [4];
  int          run_length     [4];
  bit          run_written    [4];
  logic [39:0] expected0 [$];
  logic [39:0] expected1 [$];
  logic [39:0] expected2 [$];
  logic [39:0] expected3 [$];
  int          expected_total = 0;

  bit          segment_valid  [4];
  logic [15:0] segment_number [4];
  logic [8:0]  segment_count  [4];
  logic [4:0]  segment_minimum [4];
  bit          segment_run    [4];
  logic [7:0]  segment_first  [4];
  bit          segment_whole  [4];
  logic [31:0] history_expected [256][4];
  bit          history_written  [256][4];

  logic [23:0] last_processed;
  int          periodic_expected = 0;

  // One queue a track, since Icarus takes no array of queues
  task automatic expect_event(input logic [1:0] track, input logic [39:0] fields);
    case (track)
      0: expected0.push_back(fields);
      1: expected1.push_back(fields);
      2: expected2.push_back(fields);
      default: expected3.push_back(fields);
    endcase
  endtask

  function automatic int expected_count(input logic [1:0] track);
    case (track)
      0: return expected0.size();
      1: return expected1.size();
      2: return expected2.size();
      default: return expected3.size();
    endcase
  endfunction

  task automatic next_expected(input logic [1:0] track, output logic [39:0] fields);
    case (track)
      0: fields = expected0.pop_front();
      1: fields = expected1.pop_front();
      2: fields = expected2.pop_front();
      default: fields = expected3.pop_front();
    endcase
  endtask

  task automatic forget_expected();
    expected0.delete();
    expected1.delete();
    expected2.delete();
    expected3.delete();
  endtask

  task automatic write_piece(input int track, input logic [23:0] last, input bit cont, input bit trunc);
    logic [23:0] length;
    length = last - piece_start[track];
    if (length < HALF_RANGE) begin
      expect_event(2'(track), {piece_start[track], length[8:0], piece_minimum[track], cont, trunc});
      expected_total++;
    end
  endtask

  task automatic write_summary(input int track, input bit partial);
    logic [7:0] address;
    address = segment_number[track][7:0];
    history_expected[address][track] = {segment_number[track][15:8], segment_count[track],
                                        segment_minimum[track], segment_run[track],
                                        segment_first[track], partial};
    history_written[address][track]  = 1'b1;
    segment_valid[track] = 1'b0;
  endtask

  task automatic reference_process(input logic [23:0] position, input logic [19:0] reliability);
    for (int t = 0; t < 4; t++) begin
      logic [4:0] value;
      bit         flagged;
      bit         run_start;
      value     = reliability[5*t +: 5];
      flagged   = value < reference_threshold;
      run_start = flagged && !run_open[t];

      // Summary
      if (!segment_valid[t] || segment_number[t] != position[23:8]) begin
        segment_valid[t]   = 1'b1;
        segment_number[t]  = position[23:8];
        segment_count[t]   = '0;
        segment_minimum[t] = 5'd31;
        segment_run[t]     = 1'b0;
        segment_first[t]   = '0;
        segment_whole[t]   = position[7:0] == 8'd0;
      end
      segment_count[t] += 9'(flagged);
      if (value < segment_minimum[t]) begin
        segment_minimum[t] = value;
      end
      if (run_start && !segment_run[t]) begin
        segment_run[t]   = 1'b1;
        segment_first[t] = position[7:0];
      end

      // Run
      if (flagged) begin
        if (run_start) begin
          run_open[t]      = 1'b1;
          piece_start[t]   = position;
          piece_minimum[t] = value;
          run_length[t]    = 1;
          run_written[t]   = 1'b0;
        end else begin
          run_length[t]++;
          if (value < piece_minimum[t]) begin
            piece_minimum[t] = value;
          end
        end
        if (position[7:0] == 8'hFF && run_length[t] >= reference_min_length) begin
          write_piece(t, position, 1'b1, 1'b0);
          piece_start[t]   = position + 24'd1;
          piece_minimum[t] = 5'd31;
          run_written[t]   = 1'b1;
        end
      end else if (run_open[t]) begin
        if (run_length[t] >= reference_min_length || run_written[t]) begin
          write_piece(t, position - 24'd1, 1'b0, 1'b0);
        end
        run_open[t] = 1'b0;
      end

      if (position[7:0] == 8'hFF) begin
        write_summary(t, !segment_whole[t]);
      end
    end
    last_processed = position;
    if (position[4:0] == 5'd31) begin
      periodic_expected++;
    end
  endtask

  task automatic reference_flush();
    for (int t = 0; t < 4; t++) begin
      if (run_open[t]) begin
        if (run_length[t] >= reference_min_length || run_written[t]) begin
          write_piece(t, last_processed, 1'b0, 1'b1);
        end
        run_open[t] = 1'b0;
      end
      if (segment_valid[t]) begin
        write_summary(t, 1'b1);
      end
    end
  endtask

  task automatic reference_restart();
    for (int t = 0; t < 4; t++) begin
      run_open[t]      = 1'b0;
      segment_valid[t] = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sample bus and its mirror
  // ----------------------------------------------------------------------------

  // The mirror follows the pin registers from outside: a sample registered in
  // one cycle is taken in the next if group_ready is high then.
  int          valid_percent = 100;
  bit          valid_enable  = 1'b0;
  bit          mirror_valid  = 1'b0;
  logic [23:0] bus_position  = '0;
  int          taken_count   = 0;
  int          steps         = 0;
  int          examined      = 0;
  bit          was_ready     = 1'b0;
  logic [23:0] ready_position;
  logic [23:0] previous_position = '0;

  // Inputs and the forced reliabilities change on the falling edge, away
  // from every clock edge inside the partition.
  logic [19:0] next_reliability = {4{5'd31}};

  always @(negedge grp_clk) begin
    samp_valid         <= valid_enable && ($urandom % 100 < valid_percent);
    samp_data          <= 24'($urandom);
    forced_reliability = next_reliability;
  end

  // The start marker holds the position counter of the cycle that raised
  // group_ready, one cycle before the mirror sees it.
  always @(posedge grp_clk) begin
    if (group_ready && !was_ready) begin
      ready_position = previous_position;
    end
    was_ready         = group_ready;
    previous_position = bus_position;
    if (mirror_valid && group_ready) begin
      logic [23:0] output_position;
      logic [19:0] value;
      taken_count++;
      steps++;
      output_position = bus_position - 24'(LATENCY);
      for (int t = 0; t < 4; t++) begin
        value[5*t +: 5] = pattern[t][int'(output_position) % PATTERN_SIZE];
      end
      next_reliability = value;
      if (steps > FILL) begin
        examined++;
        reference_process(output_position, value);
      end
    end
    if (mirror_valid) begin
      bus_position++;
    end
    mirror_valid = samp_valid;
  end

  // ----------------------------------------------------------------------------
  // Event FIFO read side
  // ----------------------------------------------------------------------------

  int          ready_percent = 100;
  bit          ready_hold    = 1'b0;
  int          words_read    = 0;
  int          events_read   = 0;
  int          cut_events    = 0;
  int          truncated_events = 0;
  int          markers_read [4];
  bit          in_session    = 1'b0;
  logic [23:0] last_key;
  logic [23:0] last_watermark;
  bit          have_marker   = 1'b0;
  bit          exact_events  = 1'b1;
  logic [23:0] expected_start_key;
  logic [23:0] expected_stop_key;
  logic [23:0] expected_idle_key;
  bit          check_idle_key = 1'b0;

  always @(negedge core_clk) begin
    evt_ready <= !ready_hold && ($urandom % 100 < ready_percent);
  end

  always @(posedge core_clk) begin
    if (evt_valid && evt_ready) begin
      take_word(evt_data);
    end
  end

  task automatic take_word(input logic [42:0] word);
    words_read++;
    if (word[42]) begin
      logic [1:0]  kind;
      logic [23:0] key;
      logic [23:0] watermark;
      kind      = word[41:40];
      key       = word[39:16];
      watermark = key + 24'd1 - {8'd0, word[15:0]};
      markers_read[kind]++;
      case (kind)
        2'd2: begin
          check(!in_session, "start marker outside a session boundary");
          check(key == expected_start_key && word[15:0] == 16'd1,
                $sformatf("start marker key %0d offset %0d, expected %0d and 1", key, word[15:0], expected_start_key));
          in_session = 1'b1;
        end
        2'd3: begin
          check(in_session, "stop marker without a start");
          check(key == (stop_marker_late ? expected_start_key : expected_stop_key) && word[15:0] == 16'd0,
                $sformatf("stop marker key %0d offset %0d, expected %0d and 0", key, word[15:0], expected_stop_key));
          in_session       = 1'b0;
          stop_marker_late = 1'b0;
        end
        2'd1: begin
          check(in_session, "idle marker outside a session");
          if (check_idle_key) begin
            check(key == expected_idle_key && word[15:0] == 16'd0,
                  $sformatf("idle marker key %0d offset %0d, expected %0d and 0", key, word[15:0], expected_idle_key));
          end
        end
        default: begin
          check(in_session, "periodic marker outside a session");
        end
      endcase
      if (have_marker) begin
        check(!is_before(key, last_key), $sformatf("marker key %0d went back from %0d", key, last_key));
      end
      last_key       = key;
      last_watermark = watermark;
      have_marker    = 1'b1;
    end else begin
      logic [1:0]  track;
      logic [39:0] fields;
      logic [23:0] start;
      logic [23:0] finish;
      track  = word[41:40];
      fields = word[39:0];
      start  = fields[39:16];
      finish = start + {15'd0, fields[15:7]};
      events_read++;
      cut_events       += int'(fields[1]);
      truncated_events += int'(fields[0]);
      check(in_session, "event outside a session");
      if (stop_marker_late && in_session) begin
        check(is_before(start, expected_start_key), $sformatf("event at %0d of the new session ahead of the stop marker", start));
      end
      if (have_marker) begin
        check(!is_before(finish, last_key), $sformatf("event ending %0d before marker key %0d", finish, last_key));
        check(!is_before(start, last_watermark), $sformatf("event starting %0d before watermark %0d", start, last_watermark));
      end
      if (exact_events) begin
        if (expected_count(track) == 0) begin
          check(1'b0, $sformatf("unexpected event %h on track %0d", fields, track));
        end else begin
          logic [39:0] expected;
          next_expected(track, expected);
          check(fields == expected, $sformatf("track %0d event %h, expected %h", track, fields, expected));
        end
      end else begin
        // Under drops the events read must be an ordered subset
        bit          found;
        logic [39:0] expected;
        found = 1'b0;
        while (!found && expected_count(track) != 0) begin
          next_expected(track, expected);
          found = expected == fields;
        end
        check(found, $sformatf("track %0d event %h not among the expected ones", track, fields));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Marker rule at the FIFO write
  // ----------------------------------------------------------------------------

  // Each marker's key and watermark are recomputed from the held events, the
  // open pieces and the processed position in the cycle of the writer's
  // choice, and the word is checked as it enters the storage a cycle later.
  int          marker_checks = 0;
  bit          marker_staged = 1'b0;
  logic [23:0] staged_key;
  logic [15:0] staged_offset;

  task automatic hold_bound(input logic [1:0] valid, input logic [39:0] first, input logic [39:0] second,
                            inout logic [23:0] key, inout logic [23:0] watermark);
    if (valid[0]) begin
      key       = earlier(key, first[39:16] + {15'd0, first[15:7]});
      watermark = earlier(watermark, first[39:16]);
    end
    if (valid[1]) begin
      key       = earlier(key, second[39:16] + {15'd0, second[15:7]});
      watermark = earlier(watermark, second[39:16]);
    end
  endtask

  always @(posedge grp_clk) begin
    if (marker_staged) begin
      logic [42:0] word;
      word = dut.u_event_fifo.stored_word;
      marker_checks++;
      check(dut.u_event_fifo.stage_valid_q && word[42] && word[39:16] == staged_key && word[15:0] == staged_offset,
            $sformatf("marker stored with key %0d offset %0d, rule gives %0d and %0d",
                      word[39:16], word[15:0], staged_key, staged_offset));
    end
    marker_staged = 1'b0;
    if (dut.u_event_fifo.write_enable && dut.u_event_fifo.word[42] && !dut.u_event_fifo.start_pending_q) begin
      logic [23:0] key;
      logic [23:0] watermark;
      key       = dut.u_event_fifo.processed_q;
      watermark = key + 24'd1;
      hold_bound(dut.u_event_fifo.g_slot[0].valid_q, dut.u_event_fifo.g_slot[0].g_entry[0].entry_q,
                 dut.u_event_fifo.g_slot[0].g_entry[1].entry_q, key, watermark);
      hold_bound(dut.u_event_fifo.g_slot[1].valid_q, dut.u_event_fifo.g_slot[1].g_entry[0].entry_q,
                 dut.u_event_fifo.g_slot[1].g_entry[1].entry_q, key, watermark);
      hold_bound(dut.u_event_fifo.g_slot[2].valid_q, dut.u_event_fifo.g_slot[2].g_entry[0].entry_q,
                 dut.u_event_fifo.g_slot[2].g_entry[1].entry_q, key, watermark);
      hold_bound(dut.u_event_fifo.g_slot[3].valid_q, dut.u_event_fifo.g_slot[3].g_entry[0].entry_q,
                 dut.u_event_fifo.g_slot[3].g_entry[1].entry_q, key, watermark);
      for (int t = 0; t < 4; t++) begin
        if (dut.u_run_detector.piece_open[t]) begin
          watermark = earlier(watermark, dut.u_run_detector.piece_start[24*t +: 24]);
        end
      end
      marker_staged = 1'b1;
      staged_key    = key;
      staged_offset = 16'(key + 24'd1 - watermark);
    end
  end

  // ----------------------------------------------------------------------------
  // Clock and reset observation
  // ----------------------------------------------------------------------------

  int gated_edges       = 0;
  int gated_reset_edges = 0;
  bit read_met_write    = 1'b0;
  bit second_entry_used = 1'b0;

  // A stop marker still unwritten at the restart takes the start key
  always @(posedge grp_clk) begin
    if (dut.u_regs.history_request && dut.history_busy) begin
      read_met_write = 1'b1;
    end
    if (dut.u_event_fifo.g_slot[3].valid_q == 2'b11 || dut.u_event_fifo.g_slot[2].valid_q == 2'b11) begin
      second_entry_used = 1'b1;
    end
    if (dut.start && dut.u_event_fifo.stop_pending_q) begin
      stop_marker_late = 1'b1;
    end
  end

  always @(posedge dut.gated_clk) begin
    gated_edges++;
    if (!dut.run_rst_n) begin
      gated_reset_edges++;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring side read port
  // ----------------------------------------------------------------------------

  // The request toggles at once, unrelated to any clock, as the ring side
  // would. The latency counts group edges until the acknowledge is seen.
  task automatic group_read(input logic [10:0] address, output logic [31:0] data, output int latency);
    logic previous_ack;
    previous_ack = rd_ack;
    rd_addr = address;
    #1;
    rd_req  = !rd_req;
    latency = 0;
    while (rd_ack == previous_ack) begin
      @(posedge grp_clk);
      latency++;
    end
    data = rd_data;
  endtask

  task automatic read_and_check(input logic [10:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          latency;
    group_read(address, data, latency);
    check(data == expected, $sformatf("%s read %h, expected %h", what, data, expected));
  endtask

  // ----------------------------------------------------------------------------
  // Control sequences
  // ----------------------------------------------------------------------------

  task automatic wait_grp(input int cycles);
    repeat (cycles) @(posedge grp_clk);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge grp_clk);
      quiet = (evt_valid || dut.u_event_fifo.occupied != 4'd0) ? 0 : quiet + 1;
    end
  endtask

  // Start from stopped: both requests fall on a core edge
  task automatic start_group(input string what);
    int edges;
    int reset_edges;
    $display("%0t ps: %s", $time, what);
    reference_restart();
    reference_threshold  = cfg_threshold;
    reference_min_length = (cfg_min_len == 4'd0) ? 1 : int'(cfg_min_len);
    steps = 0;
    @(posedge core_clk);
    stop_req      = 1'b0;
    grp_reset_req = 1'b0;
    reset_edges = gated_reset_edges;
    edges       = 0;
    while (!group_ready) begin
      @(posedge grp_clk);
      edges++;
    end
    #0.1;
    expected_start_key = ready_position;
    last_processed     = ready_position - 24'd1;
    check(edges == 9, $sformatf("%s: group_ready seen at group edge %0d, expected 9", what, edges));
    check(gated_reset_edges - reset_edges == 4,
          $sformatf("%s: %0d gated edges in datapath reset, expected 4", what, gated_reset_edges - reset_edges));
    check(!stop_ack, $sformatf("%s: stop_ack still high when ready", what));
  endtask

  // Stop: stop_req rises, then grp_reset_req once stop_ack is seen. The
  // stop request is registered at the first group edge, the gated clock
  // gives its last edge at the fifth, and stop_ack is high after the sixth.
  task automatic stop_group(input string what, input bit with_reset);
    int edges;
    int last_gated;
    int edges_after;
    $display("%0t ps: %s", $time, what);
    @(posedge core_clk);
    stop_req = 1'b1;
    edges      = 0;
    last_gated = 0;
    while (!stop_ack) begin
      @(posedge grp_clk);
      edges++;
      #0.1;
      if (dut.gated_clk) begin
        last_gated = edges;
      end
      if (edges == 4) begin
        check(!group_ready, $sformatf("%s: group_ready still high after the stop request", what));
      end
    end
    check(edges == 6, $sformatf("%s: stop_ack seen at group edge %0d, expected 6", what, edges));
    check(last_gated == 5, $sformatf("%s: last gated edge at group edge %0d, expected 5", what, last_gated));
    reference_flush();
    expected_stop_key = last_processed;
    edges_after = gated_edges;
    wait_grp(10);
    check(gated_edges == edges_after, $sformatf("%s: gated clock still running after stop_ack", what));
    if (with_reset) begin
      @(posedge core_clk);
      grp_reset_req = 1'b1;
      wait_grp(6);
      check(stop_ack && dut.run_rst_n == 1'b0, $sformatf("%s: datapath not in reset", what));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Model case replay
  // ----------------------------------------------------------------------------

  // A second partition runs each group of each case alone from rst_n, with
  // its detectors free. Every word read from its FIFO is compared in order
  // with the model's stream, which ends at the stop command, so only that
  // many words are compared. Read once in 4 core cycles, the slowest intake,
  // markers may move but the events and their order must not, and nothing
  // may be dropped.
  localparam int CASE_LINES = 16384;
  localparam int CASE_WORDS = 4096;

  logic [23:0] replay_samp_data     = '0;
  logic        replay_samp_valid    = 1'b0;
  logic        replay_rst_n         = 1'b0;
  logic [42:0] replay_evt_data;
  logic        replay_evt_valid;
  logic        replay_evt_ready     = 1'b0;
  logic        replay_stop_req      = 1'b1;
  logic        replay_grp_reset_req = 1'b1;
  logic        replay_stop_ack;
  logic        replay_group_ready;
  logic        replay_stop_done;
  logic [4:0]  replay_threshold     = 5'd8;
  logic [3:0]  replay_min_length    = 4'd2;
  logic        replay_rd_ack;
  logic [31:0] replay_rd_data;
  logic [3:0]  replay_scan_out;

  mds_group #(
    .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
  ) replay_dut (
    .grp_clk       (grp_clk),
    .samp_data     (replay_samp_data),
    .samp_valid    (replay_samp_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (replay_rst_n),
    .evt_data      (replay_evt_data),
    .evt_valid     (replay_evt_valid),
    .evt_ready     (replay_evt_ready),
    .stop_req      (replay_stop_req),
    .grp_reset_req (replay_grp_reset_req),
    .stop_ack      (replay_stop_ack),
    .group_ready   (replay_group_ready),
    .stop_done     (replay_stop_done),
    .cfg_threshold (replay_threshold),
    .cfg_min_len   (replay_min_length),
    .rd_req        (1'b0),
    .rd_addr       (11'd0),
    .rd_ack        (replay_rd_ack),
    .rd_data       (replay_rd_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (replay_scan_out)
  );

  logic [31:0] case_meta    [24];
  logic [31:0] case_start   [1];
  logic [24:0] case_samples [CASE_LINES];
  logic [42:0] case_events  [CASE_WORDS];
  logic [42:0] replay_words [$];
  string       cases_folder   = "tests/cases";
  int          replay_pace    = 1;
  int          replay_cycle   = 0;
  bit          replay_stop    = 1'b0;
  bit          replay_restart = 1'b0;

  always @(negedge core_clk) begin
    replay_cycle++;
    replay_evt_ready <= replay_cycle % replay_pace == 0;
  end

  // A word offered and not taken stays on the port until it is taken
  bit          offered_q = 1'b0;
  logic [42:0] offered_word;
  int          held_errors = 0;

  always @(posedge core_clk) begin
    if (offered_q && (!replay_evt_valid || replay_evt_data !== offered_word)) begin
      held_errors++;
      check(1'b0, "replay: evt_data or evt_valid changed before the word was taken");
    end
    if (replay_evt_valid && replay_evt_ready) begin
      replay_words.push_back(replay_evt_data);
    end
    offered_q    = replay_evt_valid && !replay_evt_ready && replay_rst_n;
    offered_word = replay_evt_data;
  end

  // Requests are levels on core_clk, and grp_reset_req follows stop_ack
  always @(posedge core_clk) begin
    if (replay_restart) begin
      replay_stop_req      = 1'b0;
      replay_grp_reset_req = 1'b0;
      replay_restart       = 1'b0;
      replay_stop          = 1'b0;
    end else if (replay_stop && !replay_stop_req) begin
      replay_stop_req = 1'b1;
    end else if (replay_stop && replay_stop_ack) begin
      replay_grp_reset_req = 1'b1;
    end
  end

  task automatic replay_group(input string name, input int group, input int pace);
    string       folder;
    int          lines;
    int          expected_words;
    int          stop_position;
    int          restart_position;
    int          driven;
    int          mismatches;
    int          compared;
    int          model_index;
    logic [42:0] word;

    folder = {cases_folder, "/", name};
    $readmemh({folder, "/meta.hex"}, case_meta);
    $readmemh({folder, "/start.hex"}, case_start);
    $readmemh($sformatf("%s/samples_g%0d.hex", folder, group), case_samples);
    lines            = int'(case_meta[0]);
    expected_words   = int'(case_meta[15 + group]);
    stop_position    = (case_meta[6 + group] == 32'hFFFFFFFF) ? -1 : int'(case_meta[6 + group]);
    restart_position = (case_meta[10 + group] == 32'hFFFFFFFF) ? -1 : int'(case_meta[10 + group]);
    if (expected_words > 0) begin
      $readmemh($sformatf("%s/events_g%0d.hex", folder, group), case_events, 0, expected_words - 1);
    end
    check(int'(case_meta[19]) == SURVIVOR_DEPTH,
          $sformatf("%s: vectors for survivor depth %0d, bench at %0d", name, case_meta[19], SURVIVOR_DEPTH));

    // Reset and start
    replay_pace          = pace;
    replay_samp_valid    = 1'b0;
    replay_rst_n         = 1'b0;
    replay_stop_req      = 1'b1;
    replay_grp_reset_req = 1'b1;
    replay_threshold     = case_meta[2][4:0];
    replay_min_length    = case_meta[2][11:8];
    #100;
    replay_rst_n = 1'b1;
    wait_grp(2);

    // A case that starts elsewhere than 0 sets the position counter while
    // the group is still stopped, once its clear has been released (the
    // counter's clock runs while the clear is asserted)
    wait (replay_dut.control_rst_n === 1'b1);
    wait_grp(1);
    replay_dut.u_sample_input.position_q = case_start[0][23:0];
    wait_grp(8);
    replay_words.delete();
    @(posedge core_clk);
    replay_stop_req      = 1'b0;
    replay_grp_reset_req = 1'b0;
    wait_grp(12);
    check(replay_group_ready, $sformatf("%s group %0d: not ready after the start", name, group));

    // Lines, then valid low so that the idle markers follow
    driven = 0;
    for (int line = 0; line < lines; line++) begin
      @(negedge grp_clk);
      replay_samp_valid = case_samples[line][24];
      replay_samp_data  = case_samples[line][23:0];
      if (case_samples[line][24]) begin
        driven++;
        replay_stop    = replay_stop || driven == stop_position;
        replay_restart = replay_restart || driven == restart_position;
      end
    end
    @(negedge grp_clk);
    replay_samp_valid = 1'b0;
    wait_grp(200);

    // The model's stream leaves out the first start marker
    check(replay_words.size() != 0 && replay_words[0] === {1'b1, 2'd2, case_start[0][23:0], 16'd1},
          $sformatf("%s group %0d: first word is not the start marker at %h", name, group, case_start[0]));
    if (replay_words.size() != 0) begin
      void'(replay_words.pop_front());
    end

    mismatches = 0;
    compared   = 0;
    if (pace == 1) begin
      compared = (replay_words.size() < expected_words) ? replay_words.size() : expected_words;
      for (int i = 0; i < compared; i++) begin
        if (replay_words[i] !== case_events[i]) begin
          if (mismatches < 4) begin
            $display("FAIL %s group %0d word %0d: %h, model %h", name, group, i, replay_words[i], case_events[i]);
          end
          mismatches++;
        end
      end
      check(mismatches == 0 && replay_words.size() >= expected_words,
            $sformatf("%s group %0d: %0d of %0d words differ, %0d read", name, group, mismatches,
                      expected_words, replay_words.size()));
    end else begin
      model_index = 0;
      for (int i = 0; i < replay_words.size() && model_index < expected_words; i++) begin
        word = replay_words[i];
        if (!word[42]) begin
          while (model_index < expected_words && case_events[model_index][42]) begin
            model_index++;
          end
          if (model_index < expected_words) begin
            if (word !== case_events[model_index]) begin
              if (mismatches < 4) begin
                $display("FAIL %s group %0d read every %0d: event %h, model %h", name, group, pace,
                         word, case_events[model_index]);
              end
              mismatches++;
            end
            compared++;
            model_index++;
          end
        end
      end
      check(mismatches == 0, $sformatf("%s group %0d read every %0d cycles: %0d of %0d events differ",
                                       name, group, pace, mismatches, compared));
    end
    check(replay_dut.dropped_count == 16'd0,
          $sformatf("%s group %0d read every %0d cycles: %0d events dropped", name, group, pace,
                    replay_dut.dropped_count));
    $display("case %s group %0d read every %0d: %0d words, %0d compared, %0d differ, %0d dropped",
             name, group, pace, replay_words.size(), compared, mismatches, replay_dut.dropped_count);
  endtask

  task automatic replay_all();
    int handle;
    void'($value$plusargs("cases=%s", cases_folder));
    handle = $fopen({cases_folder, "/README.rst"}, "r");
    if (handle == 0) begin
      cases_folder = "../../tests/cases";
      handle = $fopen({cases_folder, "/README.rst"}, "r");
    end
    check(handle != 0, "case folder not found, pass +cases=<folder>");
    if (handle != 0) begin
      $fclose(handle);
      for (int group = 0; group < 4; group++) begin
        for (int pace = 1; pace <= 4; pace += 3) begin
          replay_group("workload", group, pace);
          replay_group("review_r1", group, pace);
          replay_group("dense", group, pace);
          replay_group("burst", group, pace);
          replay_group("overflow", group, pace);
          replay_group("wrap", group, pace);
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  logic [31:0] data;
  logic [31:0] dropped;
  int          latency;
  int          words_before;

  initial begin
    // Reset
    #100;
    check(stop_ack === 1'b1 && group_ready === 1'b0 && evt_valid === 1'b0 && rd_ack === 1'b0,
          "ports during rst_n");
    rst_n = 1'b1;
    wait_grp(10);
    check(stop_ack && !group_ready && !evt_valid, "group stopped after rst_n");
    check(dut.soft_reset && !dut.run_rst_n, "datapath held in soft reset after rst_n");

    // Patterns, for output positions counted from the first valid sample
    set_run(0, 100, 104, 1);
    set_run(0, 150, 150, 2);
    set_run(0, 250, 270, 0);
    set_run(0, 505, 511, 3);
    set_run(1, 508, 510, 2);
    set_run(1, 767, 768, 4);
    set_run(1, 1023, 1023, 5);
    set_run(2, 300, 700, 1);
    set_run(3, 200, 201, 6);
    set_run(3, 254, 255, 2);
    set_random_runs(1100, 1400, 20);
    set_random_runs(1260, 1300, 0);
    for (int t = 0; t < 4; t++) begin
      set_run(t, 1276, 1280, 0);
    end
    set_run(3, 1480, 1700, 0);

    $display("%0t ps: %s", $time, "first start");
    // First start
    start_group("first start");
    valid_enable = 1'b1;
    valid_percent = 90;

    $display("%0t ps: %s", $time, "runs and pieces");
    // Runs and pieces
    while (bus_position < 24'd1460) begin
      @(posedge grp_clk);
    end

    $display("%0t ps: %s", $time, "idle marker");
    // Idle marker, once in a stretch without samples
    valid_enable = 1'b0;
    wait_grp(4);
    expected_idle_key = last_processed;
    check_idle_key    = 1'b1;
    words_before      = markers_read[1];
    wait_grp(100);
    drain();
    check(markers_read[1] == words_before + 1, $sformatf("%0d idle markers in 100 idle cycles, expected 1",
                                                         markers_read[1] - words_before));
    check_idle_key = 1'b0;

    $display("%0t ps: %s", $time, "counter reads while idle");
    // Counter reads while idle
    read_and_check(11'h000, 32'(taken_count), "processed samples");
    read_and_check(11'h001, {8'd0, bus_position}, "position");
    read_and_check(11'h002, 32'd0, "dropped events");
    check(second_entry_used, "no slot held two events");
    read_and_check(11'h003, 32'(words_read), "written words");
    read_and_check(11'h004, 32'h1, "status");
    read_and_check(11'h005, 32'h0, "reserved address");
    read_and_check(11'h3FF, 32'h0, "reserved address");
    group_read(11'h000, data, latency);
    check(latency <= 4, $sformatf("counter read took %0d group edges", latency));
    for (int a = 0; a < 6; a++) begin
      for (int t = 0; t < 4; t++) begin
        if (history_written[a][t]) begin
          read_and_check(11'h400 + 11'(4 * a + t), history_expected[a][t],
                         $sformatf("history segment %0d track %0d", a, t));
        end
      end
    end
    group_read(11'h404, data, latency);
    check(latency <= 6, $sformatf("history read took %0d group edges", latency));

    $display("%0t ps: %s", $time, "run open at the stop");
    // Run open at the stop, then truncated
    valid_enable = 1'b1;
    while (bus_position < 24'd1560) begin
      @(posedge grp_clk);
    end
    valid_enable = 1'b0;
    stop_group("first stop", 1'b1);
    drain();
    check(!in_session, "stop marker read");
    check(cut_events >= 4 && truncated_events >= 1,
          $sformatf("%0d segment pieces and %0d truncated pieces read", cut_events, truncated_events));
    check(markers_read[0] == periodic_expected,
          $sformatf("%0d periodic markers, expected %0d", markers_read[0], periodic_expected));

    $display("%0t ps: %s", $time, "restart with a new configuration");
    // Restart with a new configuration, changed again after the start
    cfg_threshold = 5'd4;
    cfg_min_len   = 4'd0;
    set_run(1, 1700, 1710, 2);
    set_run(2, 1720, 1722, 5);
    set_run(0, 1790, 1790, 3);
    set_run(2, 1758, 1758, 0);
    set_run(2, 1760, 1760, 0);
    start_group("restart");
    valid_percent = 100;
    cfg_threshold = 5'd20;
    group_read(11'h004, data, latency);
    check(data == 32'h1, $sformatf("status read in the first cycle after group_ready %h", data));
    valid_enable = 1'b1;

    // History read meeting the write of segment 6, which follows the step
    // that takes position 1791 + LATENCY. The toggle is registered at the
    // next edge and seen one edge later, in the cycle of the write.
    wait (bus_position == 24'(1791 + LATENCY));
    read_and_check(11'h402, history_expected[0][2], "history read meeting a segment write");
    check(read_met_write, "no history read met a segment write");

    while (bus_position < 24'd1900) begin
      @(posedge grp_clk);
    end
    valid_enable = 1'b0;
    drain();
    read_and_check(11'h400 + 11'(4 * 6 + 3), history_expected[6][3], "segment 6, partial after the restart");

    $display("%0t ps: %s", $time, "fifo full");
    // FIFO full: dense events with the read side held from before a stop
    // until well after the restart, so that the stop marker is still pending
    // when the group becomes ready.
    for (int t = 0; t < 4; t++) begin
      check(expected_count(2'(t)) == 0, $sformatf("%0d events of track %0d not read", expected_count(2'(t)), t));
    end
    exact_events  = 1'b0;
    set_random_runs(1900, 3600, 45);
    ready_hold    = 1'b1;
    valid_enable  = 1'b1;
    valid_percent = 100;
    while (bus_position < 24'd2000) begin
      @(posedge grp_clk);
    end
    stop_group("stop with the FIFO held", 1'b0);
    cfg_threshold = 5'd8;
    cfg_min_len   = 4'd1;
    start_group("restart without grp_reset_req, stop marker pending");
    check(stop_marker_late, "stop marker not pending at the restart");
    read_and_check(11'h400 + 11'(4 * 7 + 1), history_expected[7][1], "segment 7, partial at the stop");
    while (bus_position < 24'd2600) begin
      @(posedge grp_clk);
    end
    ready_hold    = 1'b0;
    ready_percent = 30;
    while (bus_position < 24'd3400) begin
      @(posedge grp_clk);
    end
    valid_enable  = 1'b0;
    ready_percent = 100;
    drain();
    group_read(11'h002, data, latency);
    dropped = data;
    check(data != 32'd0, "no event dropped while the FIFO was held");
    check(events_read + int'(data) == expected_total,
          $sformatf("%0d events read and %0d dropped, %0d expected", events_read, data, expected_total));
    group_read(11'h003, data, latency);
    check(data == 32'(words_read), $sformatf("written words %0d, read %0d", data, words_read));
    read_and_check(11'h000, 32'(taken_count), "processed samples after samples during a stop");
    read_and_check(11'h001, {8'd0, bus_position}, "position after samples during a stop");
    check(marker_checks > 20, "too few marker writes checked");

    $display("%0t ps: %s", $time, "slow group clock");
    // Slow group clock, stop and restart
    exact_events = 1'b1;
    forget_expected();
    grp_half = 10.0;
    stop_group("stop at 50 MHz", 1'b1);
    drain();
    set_random_runs(3400, 3800, 0);
    set_run(0, 3440, 3450, 0);
    set_run(1, 3460, 3620, 2);
    set_run(2, 3465, 3466, 1);
    set_run(3, 3470, 3470, 4);
    set_run(3, 3472, 3472, 4);
    set_run(3, 3474, 3474, 4);
    start_group("restart at 50 MHz");
    valid_enable = 1'b1;
    while (bus_position < 24'd3660) begin
      @(posedge grp_clk);
    end
    valid_enable = 1'b0;
    stop_group("stop at 50 MHz after samples", 1'b1);
    drain();
    start_group("restart after the 50 MHz stop");
    read_and_check(11'h002, dropped, "dropped events unchanged by the 50 MHz run");
    for (int t = 0; t < 4; t++) begin
      check(expected_count(2'(t)) == 0, $sformatf("%0d events of track %0d not read", expected_count(2'(t)), t));
    end

    $display("%0t ps: %s", $time, "scan mode hands");
    // Scan mode hands rst_n to every region
    scan_mode = 1'b1;
    #50;
    rst_n = 1'b0;
    #5;
    check({dut.control_rst_n, dut.write_rst_n, dut.port_rst_n, dut.read_rst_n, dut.sample_rst_n,
           dut.detector_rst_n, dut.run_rst_n, dut.summary_rst_n} == '0, "scan mode: regions follow rst_n low");
    rst_n = 1'b1;
    #5;
    check({dut.control_rst_n, dut.write_rst_n, dut.port_rst_n, dut.read_rst_n, dut.sample_rst_n,
           dut.detector_rst_n, dut.run_rst_n, dut.summary_rst_n} == '1, "scan mode: regions follow rst_n high");
    check(dut.u_clocking.group_rst_sync_n && dut.u_clocking.core_rst_sync_n, "scan mode: synchronizers bypassed");
    check(!dut.u_clocking.run_reset_q, "scan mode: regional register itself still in reset");
    check(scan_out == 4'd0, "scan_out tied low");

    // Model cases on a second partition with free detectors
    replay_all();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #12ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
