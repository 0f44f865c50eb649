// ----------------------------------------------------------------------------
// mds_top_core_tb.sv  Correlator, region merger and record output
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mds_top_core_tb;

  localparam int  WORD_DEPTH   = 4096;
  localparam int  RECORD_DEPTH = 1024;
  localparam int  CASE_CYCLES  = 300000;
  localparam int  QUIET_CYCLES = 400;
  localparam int  BARRIER      = 40;
  localparam int  CONFIG_VALUES = 15;

  localparam int  READY_ALWAYS  = 0;
  localparam int  READY_RANDOM  = 1;
  localparam int  READY_STRETCH = 2;

  logic          clk;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;

  logic [171:0]  group_evt_data;
  logic [3:0]    group_evt_valid;
  logic [3:0]    group_evt_ready;
  logic [7:0]    close_gap;
  logic [15:0]   dropout_length;
  logic [3:0]    dropout_tracks;
  logic [15:0]   scratch_length;
  logic [3:0]    scratch_tracks;

  logic          rec_valid;
  logic [63:0]   rec_data;
  logic          rec_ready;
  logic          log_write;
  logic [63:0]   log_data;
  logic [31:0]   record_count;
  logic [31:0]   early_count;

  initial begin
    clk = 1'b0;
    forever #3.5 clk = ~clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        item_valid;
  logic        item_ready;
  logic        item_marker;
  logic [1:0]  item_group;
  logic [1:0]  item_marker_type;
  logic [23:0] item_key;
  logic [15:0] item_offset;
  logic [1:0]  item_regions;
  logic [7:0]  item_survivor;
  logic [7:0]  item_retire_first;
  logic [7:0]  item_retire_second;
  logic [3:0]  item_track;
  logic [23:0] item_start;
  logic [23:0] item_end;
  logic [8:0]  item_length;
  logic [4:0]  item_minimum;
  logic        item_trunc;
  logic [7:0]  open_slot;
  logic [7:0]  close_slot;
  logic [7:0]  close_step_slot;
  logic        close_strobe;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_ready;

  mds_correlator u_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .intake_rst_n       ({8{rst_n}}),
    .head_rst_n         ({4{rst_n}}),
    .index_rst_n        (rst_n),
    .scan_en            (scan_en),
    .group_evt_data     (group_evt_data),
    .group_evt_valid    (group_evt_valid),
    .group_evt_ready    (group_evt_ready),
    .close_gap          (close_gap),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_marker        (item_marker),
    .item_group         (item_group),
    .item_marker_type   (item_marker_type),
    .item_key           (item_key),
    .item_offset        (item_offset),
    .item_regions       (item_regions),
    .item_survivor      (item_survivor),
    .item_retire_first  (item_retire_first),
    .item_retire_second (item_retire_second),
    .item_track         (item_track),
    .item_start         (item_start),
    .item_end           (item_end),
    .item_length        (item_length),
    .item_minimum       (item_minimum),
    .item_trunc         (item_trunc),
    .open_slot          (open_slot),
    .close_slot         (close_slot),
    .close_step_slot    (close_step_slot),
    .close_strobe       (close_strobe)
  );

  mds_region_merger u_merger (
    .clk                (clk),
    .rst_n              (rst_n),
    .table_rst_n        (rst_n),
    .scan_en            (scan_en),
    .close_gap          (close_gap),
    .dropout_length     (dropout_length),
    .dropout_tracks     (dropout_tracks),
    .scratch_length     (scratch_length),
    .scratch_tracks     (scratch_tracks),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_marker        (item_marker),
    .item_group         (item_group),
    .item_marker_type   (item_marker_type),
    .item_key           (item_key),
    .item_offset        (item_offset),
    .item_regions       (item_regions),
    .item_survivor      (item_survivor),
    .item_retire_first  (item_retire_first),
    .item_retire_second (item_retire_second),
    .item_track         (item_track),
    .item_start         (item_start),
    .item_end           (item_end),
    .item_length        (item_length),
    .item_minimum       (item_minimum),
    .item_trunc         (item_trunc),
    .open_slot          (open_slot),
    .close_slot         (close_slot),
    .close_step_slot    (close_step_slot),
    .close_strobe       (close_strobe),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_ready       (record_ready),
    .early_count        (early_count)
  );

  mds_record_output u_record_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .log_write    (log_write),
    .log_data     (log_data),
    .record_count (record_count)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] config_values [0:CONFIG_VALUES-1];
  logic [63:0] file_words    [0:WORD_DEPTH-1];
  logic [63:0] stream        [0:4*WORD_DEPTH-1];
  logic [63:0] expected      [0:RECORD_DEPTH-1];
  logic [31:0] close_index   [0:RECORD_DEPTH-1];
  int          stream_count  [0:3];
  int          expected_count;
  int          expected_early;

  string       case_directory;
  string       case_name;
  int          ready_mode;
  int          gap_mode;
  int          burst_check;
  int          rate_check;

  logic [31:0] random_state;
  int          received;
  int          logged;
  int          passed = 0;
  int          failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, text);
    end
  endtask

  task automatic load_case(input string directory);
    int handle;
    int status;

    handle = $fopen({directory, "/name.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s/name.txt", directory);
      $finish;
    end
    status = $fscanf(handle, "%s", case_name);
    $fclose(handle);
    if (status != 1) begin
      $display("FAIL no case name in %s/name.txt", directory);
      $finish;
    end

    $readmemh({directory, "/config.hex"}, config_values, 0, CONFIG_VALUES - 1);
    close_gap      = config_values[0][7:0];
    dropout_length = config_values[1][15:0];
    dropout_tracks = config_values[2][3:0];
    scratch_length = config_values[3][15:0];
    scratch_tracks = config_values[4][3:0];
    ready_mode     = int'(config_values[5]);
    gap_mode       = int'(config_values[6]);
    random_state   = 32'h9e3779b9 ^ config_values[7][31:0];
    burst_check    = int'(config_values[8]);
    rate_check     = int'(config_values[9]);
    expected_count = int'(config_values[14]);

    for (int g = 0; g < 4; g++) begin
      stream_count[g] = int'(config_values[10 + g]);
      if (stream_count[g] > 0) begin
        $readmemh($sformatf("%s/words%0d.hex", directory, g), file_words, 0, stream_count[g] - 1);
      end
      for (int i = 0; i < stream_count[g]; i++) begin
        stream[g * WORD_DEPTH + i] = file_words[i];
      end
    end

    if (expected_count > 0) begin
      $readmemh({directory, "/records.hex"}, expected, 0, expected_count - 1);
      $readmemh({directory, "/closes.hex"}, close_index, 0, expected_count - 1);
    end
    expected_early = 0;
    for (int i = 0; i < expected_count; i++) begin
      expected_early += int'(expected[i][61]);
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic draw(output int value, input int range);
    random_state = next_random(random_state);
    value = int'(random_state % 32'(range));
  endtask

  // ==========================================================================
  // Group streams
  // ==========================================================================
  // Each group behaves as the read side of its event FIFO: a word once shown
  // stays until it is taken. Only the start markers go out before the barrier.

  int          sent [0:3];
  int          cycle;
  int          first_take;
  int          last_take;
  bit          running;
  logic [3:0]  taken_last;

  always @(negedge clk) begin
    int gap;
    if (!running) begin
      group_evt_valid <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (!(group_evt_valid[g] && !taken_last[g])) begin
          gap = 0;
          if (gap_mode != 0) begin
            draw(gap, 4);
          end
          if ((sent[g] < stream_count[g]) && ((sent[g] == 0) || (cycle >= BARRIER)) && (gap == 0)) begin
            group_evt_valid[g]         <= 1'b1;
            group_evt_data[43*g +: 43] <= stream[g * WORD_DEPTH + sent[g]][42:0];
          end else begin
            group_evt_valid[g]         <= 1'b0;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!running) begin
      cycle      <= 0;
      first_take <= -1;
      last_take  <= 0;
      taken_last <= 4'd0;
      for (int g = 0; g < 4; g++) begin
        sent[g] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
      for (int g = 0; g < 4; g++) begin
        taken_last[g] <= group_evt_valid[g] && group_evt_ready[g];
        if (group_evt_valid[g] && group_evt_ready[g]) begin
          sent[g] <= sent[g] + 1;
          if ((first_take < 0) && (cycle >= BARRIER)) begin
            first_take <= cycle;
          end
          last_take <= cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Record sink
  // ==========================================================================

  int          record_cycle [0:RECORD_DEPTH-1];
  int          ready_left;
  bit          ready_level;
  bit          held_valid;
  logic [63:0] held_data;

  always @(negedge clk) begin
    int value;
    int left;
    bit level;
    if (!running) begin
      rec_ready   <= 1'b0;
      ready_left  <= 0;
      ready_level <= 1'b0;
    end else if (ready_mode == READY_ALWAYS) begin
      rec_ready <= 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      draw(value, 2);
      rec_ready <= (value == 0);
    end else if (ready_mode == READY_STRETCH) begin
      level = ready_level;
      left  = ready_left;
      if (left == 0) begin
        level = !level;
        draw(value, level ? 40 : 300);
        left = value + 1;
      end
      ready_level <= level;
      ready_left  <= left - 1;
      rec_ready   <= level;
    end
  end

  always @(posedge clk) begin
    if (!running) begin
      received   <= 0;
      logged     <= 0;
      held_valid <= 1'b0;
    end else begin
      // a shown record holds until it is taken
      if (held_valid) begin
        check(rec_valid && (rec_data == held_data), "rec_valid or rec_data changed before the transfer");
      end
      held_valid <= rec_valid && !rec_ready;
      held_data  <= rec_data;

      if (rec_valid && rec_ready) begin
        if (received < expected_count) begin
          if (rec_data != expected[received]) begin
            check(1'b0, $sformatf("record %0d is %016x, expected %016x", received, rec_data, expected[received]));
          end
        end else begin
          check(1'b0, $sformatf("record %0d (%016x) beyond the %0d expected", received, rec_data, expected_count));
        end
        if (received < RECORD_DEPTH) begin
          record_cycle[received] <= cycle;
        end
        received <= received + 1;
      end

      if (log_write) begin
        if ((logged < expected_count) && (log_data != expected[logged])) begin
          check(1'b0, $sformatf("log write %0d is %016x, expected %016x", logged, log_data, expected[logged]));
        end
        logged <= logged + 1;
      end
    end
  end

  // ==========================================================================
  // Case run
  // ==========================================================================

  // Longest interval within runs of 8 or more records that fall due after
  // the same merged word, each within 16 cycles of the one before
  task automatic burst_interval(output int worst, output int bursts);
    int run;
    int longest;
    worst   = 0;
    bursts  = 0;
    run     = 1;
    longest = 0;
    for (int i = 1; i <= received; i++) begin
      if ((i < received) && (record_cycle[i] - record_cycle[i - 1] <= 16)
          && (close_index[i] == close_index[i - 1])) begin
        run++;
        longest = (record_cycle[i] - record_cycle[i - 1] > longest) ? record_cycle[i] - record_cycle[i - 1] : longest;
      end else begin
        if (run >= 8) begin
          bursts++;
          worst = (longest > worst) ? longest : worst;
        end
        run     = 1;
        longest = 0;
      end
    end
  endtask

  task automatic run_case(input string directory);
    int  quiet;
    int  cycles;
    int  bursts;
    int  interval;
    bit  done;
    real rate;

    load_case(directory);

    // reset, with the ports closed throughout
    running = 1'b0;
    rst_n   = 1'b0;
    repeat (4) @(posedge clk);
    check((group_evt_ready == 4'd0) && !rec_valid, "a port is open during reset");
    @(negedge clk);
    rst_n   = 1'b1;
    running = 1'b1;

    quiet  = 0;
    cycles = 0;
    done   = 1'b0;
    while (!done && (cycles < CASE_CYCLES)) begin
      @(posedge clk);
      cycles++;
      if ((sent[0] == stream_count[0]) && (sent[1] == stream_count[1]) && (sent[2] == stream_count[2])
          && (sent[3] == stream_count[3]) && (received >= expected_count) && !rec_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      done = (quiet >= QUIET_CYCLES);
    end

    check(done, $sformatf("timed out with %0d of %0d records and %0d/%0d/%0d/%0d words taken",
                          received, expected_count, sent[0], sent[1], sent[2], sent[3]));
    check(received == expected_count, $sformatf("%0d records, expected %0d", received, expected_count));
    check(logged == received, $sformatf("%0d log writes for %0d records", logged, received));
    check(record_count == 32'(received), $sformatf("record count %0d for %0d records", record_count, received));
    check(early_count == 32'(expected_early), $sformatf("early count %0d, expected %0d", early_count, expected_early));

    if (burst_check != 0) begin
      burst_interval(interval, bursts);
      check(bursts > 0, "no burst of 8 or more records");
      if (ready_mode == READY_ALWAYS) begin
        check(interval <= 4, $sformatf("records %0d cycles apart within a burst", interval));
        $display("%s: record_cycles %0d over %0d bursts", case_name, interval, bursts);
      end
    end

    if (rate_check != 0) begin
      rate = real'(stream_count[0] - 2) / real'(last_take - first_take);
      check(rate * 100.0 >= real'(rate_check), $sformatf("intake took %0.3f words a cycle", rate));
      $display("%s: intake %0.3f words a cycle", case_name, rate);
    end

    $display("%s: %0d records in %0d cycles", case_name, received, cycles);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [63:0] count_value [0:0];
    int          cases;
    string       directory;

    running         = 1'b0;
    group_evt_valid = 4'd0;
    group_evt_data  = '0;
    rec_ready       = 1'b0;
    close_gap       = 8'd16;
    dropout_length  = 16'd512;
    dropout_tracks  = 4'd3;
    scratch_length  = 16'd1024;
    scratch_tracks  = 4'd2;

    if (!$value$plusargs("cases=%s", case_directory)) begin
      $display("FAIL no +cases=DIRECTORY");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({case_directory, "/cases.hex"}, count_value);
    cases = int'(count_value[0]);

    for (int c = 0; c < cases; c++) begin
      directory = $sformatf("%s/case%02d", case_directory, c);
      run_case(directory);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
