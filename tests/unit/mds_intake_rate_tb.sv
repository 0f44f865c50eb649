// ----------------------------------------------------------------------------
// mds_intake_rate_tb.sv  Event intake rate through the merger
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mds_intake_rate_tb;

  localparam int SURVIVOR_DEPTH = 12;
  localparam int LATENCY        = SURVIVOR_DEPTH + 5;
  localparam int DATA_DEPTH     = 32768;
  localparam int RECORD_DEPTH   = 1024;
  localparam int CONFIG_VALUES  = 18;
  localparam int QUIET_CYCLES   = 400;
  localparam int CASE_CYCLES    = 60000;

  // Group clocks run at the core period with their own phases
  localparam real GROUP_PHASE [4] = '{0.9, 2.3, 4.1, 5.6};

  logic          core_clk;
  logic [3:0]    group_clk;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;

  initial begin
    core_clk = 1'b0;
    forever #3.5 core_clk = ~core_clk;
  end

  for (genvar g = 0; g < 4; g++) begin : clocks
    initial begin
      group_clk[g] = 1'b0;
      #(GROUP_PHASE[g]);
      forever #3.5 group_clk[g] = ~group_clk[g];
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] config_values [0:CONFIG_VALUES-1];
  logic [19:0] reliability_data [4][0:DATA_DEPTH-1];
  logic [19:0] file_data [0:DATA_DEPTH-1];
  logic [63:0] expected [0:RECORD_DEPTH-1];

  logic [7:0]  close_gap;
  logic [15:0] dropout_length;
  logic [3:0]  dropout_tracks;
  logic [15:0] scratch_length;
  logic [3:0]  scratch_tracks;
  logic [4:0]  threshold;
  logic [3:0]  min_length;
  int          data_cycles;
  int          expected_count;
  int          expected_events [4];
  int          expected_kinds [5];
  string       case_name;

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
    threshold      = config_values[5][4:0];
    min_length     = config_values[6][3:0];
    data_cycles    = int'(config_values[7]);
    expected_count = int'(config_values[8]);
    for (int g = 0; g < 4; g++) begin
      expected_events[g] = int'(config_values[9 + g]);
    end
    for (int k = 0; k < 5; k++) begin
      expected_kinds[k] = int'(config_values[13 + k]);
    end

    for (int g = 0; g < 4; g++) begin
      $readmemh($sformatf("%s/reliability%0d.hex", directory, g), file_data, 0, data_cycles - 1);
      for (int i = 0; i < data_cycles; i++) begin
        reliability_data[g][i] = file_data[i];
      end
    end
    if (expected_count > 0) begin
      $readmemh({directory, "/records.hex"}, expected, 0, expected_count - 1);
    end
  endtask

  // ==========================================================================
  // Groups: run detector and event FIFO, driven with reliabilities
  // ==========================================================================

  logic [171:0] group_evt_data;
  logic [3:0]   group_evt_valid;
  logic [3:0]   group_evt_ready;
  logic [15:0]  dropped_count [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   stop_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  written_count [4];
  logic [3:0]   groups_done;
  bit           running = 1'b0;

  for (genvar g = 0; g < 4; g++) begin : groups
    logic         step;
    logic         start;
    logic         ready;
    logic [23:0]  position;
    logic [19:0]  reliability;
    logic         examine;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   flagged;
    logic [3:0]   active;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]   piece_open;
    logic [95:0]  piece_start;
    logic [3:0]   event_write;
    logic [159:0] event_data;
    int           cycle;
    int           full_cycles;

    // Position c - LATENCY is examined in group cycle c, as behind the
    // detector of the partition
    always @(posedge group_clk[g]) begin
      if (!running) begin
        cycle <= -1;
        step  <= 1'b0;
        start <= 1'b0;
        ready <= 1'b0;
      end else begin
        cycle       <= cycle + 1;
        start       <= (cycle == -1);
        ready       <= 1'b1;
        step        <= (cycle + 1 >= 0) && (cycle + 1 < data_cycles - 64);
        position    <= 24'(cycle + 1 - LATENCY);
        reliability <= (cycle + 1 >= LATENCY) ? reliability_data[g][cycle + 1 - LATENCY] : 20'hfffff;
      end
    end

    assign groups_done[g] = running && (cycle > data_cycles + 40);

    // cycles in which the writer finds the FIFO full, so that it holds its
    // slots and may take them in another order than with room
    always @(posedge group_clk[g]) begin
      if (!running) begin
        full_cycles <= 0;
      end else if (u_event_fifo.fifo_full) begin
        full_cycles <= full_cycles + 1;
      end
    end

    mds_run_detector #(
      .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
    ) u_run_detector (
      .clk         (group_clk[g]),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .step        (step),
      .flush       (1'b0),
      .position    (position),
      .reliability (reliability),
      .threshold   (threshold),
      .min_length  (min_length),
      .examine     (examine),
      .flagged     (flagged),
      .active      (active),
      .piece_open  (piece_open),
      .piece_start (piece_start),
      .event_write (event_write),
      .event_data  (event_data)
    );

    mds_event_fifo u_event_fifo (
      .write_clk     (group_clk[g]),
      .write_rst_n   (rst_n),
      .read_clk      (core_clk),
      .read_rst_n    (rst_n),
      .scan_en       (scan_en),
      .examine       (examine),
      .position      (position),
      .event_write   (event_write),
      .event_data    (event_data),
      .piece_open    (piece_open),
      .piece_start   (piece_start),
      .running       (ready),
      .taken         (step),
      .start         (start),
      .flush         (1'b0),
      .bus_position  (24'd0),
      .stopped       (1'b0),
      .stop_done     (stop_done[g]),
      .evt_data      (group_evt_data[43*g +: 43]),
      .evt_valid     (group_evt_valid[g]),
      .evt_ready     (group_evt_ready[g]),
      .dropped_count (dropped_count[g]),
      .written_count (written_count[g])
    );
  end

  // ==========================================================================
  // Correlator, merger and record output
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
  logic [31:0] early_count;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        log_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] log_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] record_count;

  mds_correlator u_correlator (
    .clk                (core_clk),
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
    .clk                (core_clk),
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
    .clk          (core_clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (1'b1),
    .log_write    (log_write),
    .log_data     (log_data),
    .record_count (record_count)
  );

  // ==========================================================================
  // Counts at the merger and the record port
  // ==========================================================================

  int core_cycle;
  int taken_file [4];
  int record_file;
  int received;
  int logged;
  int mismatches;
  int accepted_kinds [4];
  int closes;
  int waiting;
  int longest_wait;
  int longest_wait_closes;
  int wait_closes;
  int first_event;
  int last_event;

  always @(posedge core_clk) begin
    if (!running) begin
      core_cycle   <= 0;
      received     <= 0;
      logged       <= 0;
      mismatches   <= 0;
      closes       <= 0;
      waiting      <= 0;
      longest_wait <= 0;
      longest_wait_closes <= 0;
      wait_closes  <= 0;
      first_event  <= -1;
      last_event   <= 0;
      for (int k = 0; k < 4; k++) begin
        accepted_kinds[k] <= 0;
      end
    end else begin
      core_cycle <= core_cycle + 1;

      if (item_valid && !item_marker && item_ready) begin
        accepted_kinds[item_regions] <= accepted_kinds[item_regions] + 1;
        if (first_event < 0) begin
          first_event <= core_cycle;
        end
        last_event <= core_cycle;
      end
      if (close_strobe) begin
        closes <= closes + 1;
      end

      // words taken from each FIFO and the records, for a replay through
      // the model that is exact whatever order the writers chose
      for (int g = 0; g < 4; g++) begin
        if (group_evt_valid[g] && group_evt_ready[g]) begin
          $fdisplay(taken_file[g], "%011x", group_evt_data[43*g +: 43]);
        end
      end
      if (rec_valid) begin
        $fdisplay(record_file, "%016x", rec_data);
      end

      // longest stretch without an event accept while the correlator holds
      // an event, and the closes meanwhile
      if ((u_correlator.lookup_valid || u_correlator.event_queued) && !(item_valid && !item_marker && item_ready)) begin
        waiting     <= waiting + 1;
        wait_closes <= wait_closes + int'(close_strobe);
        if (waiting + 1 > longest_wait) begin
          longest_wait        <= waiting + 1;
          longest_wait_closes <= wait_closes + int'(close_strobe);
        end
      end else begin
        waiting     <= 0;
        wait_closes <= 0;
      end

      if (rec_valid) begin
        if ((received >= expected_count) || (rec_data != expected[received])) begin
          if (mismatches < 4) begin
            $display("%s: record %0d is %016x, expected %016x", case_name, received, rec_data,
                     (received < expected_count) ? expected[received] : 64'd0);
          end
          mismatches <= mismatches + 1;
        end
        received <= received + 1;
      end
      if (log_write) begin
        logged <= logged + 1;
      end
    end
  end

  // ==========================================================================
  // Case run
  // ==========================================================================

  task automatic run_case(input string directory);
    int quiet;
    int cycles;
    int dropped;
    int accepted;
    int words;
    bit done;

    load_case(directory);
    for (int g = 0; g < 4; g++) begin
      taken_file[g] = $fopen($sformatf("%s/taken%0d.hex", directory, g), "w");
    end
    record_file = $fopen({directory, "/got.hex"}, "w");

    running = 1'b0;
    rst_n   = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n   = 1'b1;
    running = 1'b1;

    quiet  = 0;
    cycles = 0;
    done   = 1'b0;
    while (!done && (cycles < CASE_CYCLES)) begin
      @(posedge core_clk);
      cycles++;
      quiet = ((&groups_done) && (group_evt_valid == 4'd0) && !item_valid && !rec_valid) ? quiet + 1 : 0;
      done  = (quiet >= QUIET_CYCLES);
    end

    for (int g = 0; g < 4; g++) begin
      $fclose(taken_file[g]);
    end
    $fclose(record_file);

    dropped  = 0;
    accepted = 0;
    words    = 0;
    for (int g = 0; g < 4; g++) begin
      dropped += int'(dropped_count[g]);
      words   += int'(written_count[g]);
    end
    for (int k = 0; k < 4; k++) begin
      accepted += accepted_kinds[k];
    end

    $display("%s: FIFO full in %0d/%0d/%0d/%0d group cycles", case_name,
             groups[0].full_cycles, groups[1].full_cycles, groups[2].full_cycles, groups[3].full_cycles);
    $display("%s: dropped %0d/%0d/%0d/%0d, events accepted %0d of %0d (open %0d, extend %0d, merge2 %0d, merge3 %0d)",
             case_name, dropped_count[0], dropped_count[1], dropped_count[2], dropped_count[3],
             accepted, expected_events[0] + expected_events[1] + expected_events[2] + expected_events[3],
             accepted_kinds[0], accepted_kinds[1], accepted_kinds[2], accepted_kinds[3]);
    $display("%s: model gives open %0d, extend %0d, merge2 %0d, merge3 %0d, with %0d FIFO words written",
             case_name, expected_kinds[1], expected_kinds[2], expected_kinds[3], expected_kinds[4], words);
    $display("%s: %0d closes, %0d of %0d records, longest stretch without an event accept %0d cycles with %0d closes, events from cycle %0d to %0d, %0d cycles",
             case_name, closes, received, expected_count, longest_wait, longest_wait_closes,
             first_event, last_event, cycles);

    check(done, "timed out");
    check(dropped == 0, $sformatf("%0d events dropped", dropped));
    check(accepted == expected_events[0] + expected_events[1] + expected_events[2] + expected_events[3],
          $sformatf("%0d events accepted", accepted));
    check(received == expected_count, $sformatf("%0d records, expected %0d", received, expected_count));
    check(mismatches == 0, $sformatf("%0d records differ", mismatches));
    check((logged == received) && (record_count == 32'(received)),
          $sformatf("%0d log writes and a count of %0d for %0d records", logged, record_count, received));
    check(early_count == 32'd0, $sformatf("%0d early closes", early_count));
  endtask

  initial begin
    logic [63:0] count_value [0:0];
    string       case_directory;
    int          cases;

    if (!$value$plusargs("cases=%s", case_directory)) begin
      $display("FAIL no +cases=DIRECTORY");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({case_directory, "/cases.hex"}, count_value);
    cases = int'(count_value[0]);

    for (int c = 0; c < cases; c++) begin
      run_case($sformatf("%s/case%02d", case_directory, c));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
