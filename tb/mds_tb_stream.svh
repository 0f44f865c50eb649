// ----------------------------------------------------------------------------
// mds_tb_stream.svh  Case vectors, sample buses and record port
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Case vectors
  // ----------------------------------------------------------------------------

  logic [31:0] meta [0:31];
  logic [24:0] stream_mem [0:GROUPS*STREAM_DEPTH-1];
  logic [63:0] expect_records [0:RECORD_DEPTH-1];
  logic [43:0] expect_history [0:HISTORY_DEPTH-1];
  string       case_name = "";
  string       case_root = "tests/cases";
  int          case_cycles = 0;
  int          case_records = 0;
  int          case_history = 0;
  int          survivor_depth = 16;

  // Windows of lines with rec_ready low, each with the group whose FIFO
  // must fill in it
  localparam int STALL_DEPTH = 16;
  int          stall_low [STALL_DEPTH];
  int          stall_high [STALL_DEPTH];
  int          stall_group [STALL_DEPTH];
  int          case_stalls = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string       folder;
    string       path;
    int          fd;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] group;

    folder = {case_root, "/", name, "/"};
    case_name = name;
    path = {folder, "meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s is missing", name, path));
      finish_run();
    end
    for (int i = 0; i < 32; i++) begin
      meta[i] = '0;
    end
    $readmemh(path, meta, 0, 23);
    case_cycles    = int'(meta[0]);
    case_records   = int'(meta[1]);
    case_history   = int'(meta[14]);
    survivor_depth = int'(meta[19]);
    if (case_cycles > STREAM_DEPTH || case_records > RECORD_DEPTH || case_history > HISTORY_DEPTH) begin
      fail($sformatf("case %s is larger than the testbench holds (%0d cycles, %0d records, %0d history)",
                     name, case_cycles, case_records, case_history));
      finish_run();
    end

    for (int g = 0; g < GROUPS; g++) begin
      path = $sformatf("%ssamples_g%0d.hex", folder, g);
      if (!file_exists(path)) begin
        fail($sformatf("case %s: %s is missing", name, path));
        finish_run();
      end
      if (case_cycles > 0) begin
        $readmemh(path, stream_mem, g * STREAM_DEPTH, g * STREAM_DEPTH + case_cycles - 1);
      end
    end

    path = {folder, "records.hex"};
    if (case_records > 0) begin
      if (!file_exists(path)) begin
        fail($sformatf("case %s: %s is missing", name, path));
        finish_run();
      end
      $readmemh(path, expect_records, 0, case_records - 1);
    end

    path = {folder, "history.hex"};
    if (case_history > 0) begin
      if (!file_exists(path)) begin
        fail($sformatf("case %s: %s is missing", name, path));
        finish_run();
      end
      $readmemh(path, expect_history, 0, case_history - 1);
    end

    case_stalls = 0;
    path = {folder, "stalls.hex"};
    if (file_exists(path)) begin
      fd = $fopen(path, "r");
      while (case_stalls < STALL_DEPTH && $fscanf(fd, "%h %h %h", low, high, group) == 3) begin
        stall_low[case_stalls]   = int'(low);
        stall_high[case_stalls]  = int'(high);
        stall_group[case_stalls] = int'(group);
        case_stalls++;
      end
      $fclose(fd);
    end

    $display("case %s: %0d cycles, %0d records, %0d history entries, survivor depth %0d, %0d stall windows",
             name, case_cycles, case_records, case_history, survivor_depth, case_stalls);
  endtask

  function automatic logic [31:0] case_stop(input int g);
    return meta[6 + g];
  endfunction

  function automatic logic [31:0] case_restart(input int g);
    return meta[10 + g];
  endfunction

  // ----------------------------------------------------------------------------
  // Sample buses
  // ----------------------------------------------------------------------------

  int          drive_mode [GROUPS] = '{MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE};
  int          drive_index [GROUPS] = '{0, 0, 0, 0};
  int          drive_length [GROUPS] = '{0, 0, 0, 0};
  int          drive_pause [GROUPS] = '{0, 0, 0, 0};
  bit          drive_hold = 1'b0;
  int          valid_percent [GROUPS] = '{100, 100, 100, 100};
  int          noise [GROUPS] = '{0, 0, 0, 0};
  logic [1:0]  pr4_bits [GROUPS][4];
  int          zero_run [GROUPS][4];
  int          zero_bits [GROUPS] = '{0, 0, 0, 0};
  int          weak_bits [GROUPS] = '{0, 0, 0, 0};

  longint      bus_count [GROUPS] = '{0, 0, 0, 0};
  longint      invalid_count [GROUPS] = '{0, 0, 0, 0};
  longint      valid_edge_ps [GROUPS][VALID_DEPTH];
  longint      valid_edge_cycle [GROUPS][VALID_DEPTH];

  // Ideal PR4 samples from random bits. Runs of zero samples are cut at two,
  // because a long run of zeros fits two bit sequences equally well and lowers
  // the reliability without any defect on the tape.
  //
  // While weak_bits counts down, the bits alternate in each interleave and
  // the samples sit 5 inside their level of 16, as the model's weak runs do.
  // Every competing path then ends 6 from the survivor, so the detector
  // flags all of these samples but the last two on every track.
  function automatic logic [23:0] clean_word(input int g);
    logic [23:0] word;
    int          bit_value;
    int          level;
    word = '0;
    for (int t = 0; t < 4; t++) begin
      bit_value = $urandom_range(0, 1);
      if (zero_bits[g] > 0) begin
        bit_value = 0;
      end else if (weak_bits[g] > 0 || zero_run[g][t] >= 2) begin
        bit_value = 1 - pr4_bits[g][t][1];
      end
      level = 16 * (bit_value - pr4_bits[g][t][1]);
      zero_run[g][t] = (level == 0) ? zero_run[g][t] + 1 : 0;
      if (weak_bits[g] > 0 && zero_bits[g] == 0) begin
        level = (level > 0) ? level - 5 : level + 5;
      end
      if (noise[g] > 0) begin
        level = level + $urandom_range(0, 2 * noise[g]) - noise[g];
        level = (level > 31) ? 31 : (level < -32) ? -32 : level;
      end
      pr4_bits[g][t] = {pr4_bits[g][t][0], bit_value[0]};
      word[6*t +: 6] = level[5:0];
    end
    if (zero_bits[g] > 0) begin
      zero_bits[g]--;
    end
    if (weak_bits[g] > 0) begin
      weak_bits[g]--;
    end
    return word;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : group_bus
    always @(negedge grp_clk[g]) begin
      logic [24:0] word;
      word = '0;
      if (drive_pause[g] > 0) begin
        drive_pause[g]--;
      end else if (!drive_hold) begin
        case (drive_mode[g])
          MODE_VECTOR: begin
            if (drive_index[g] < drive_length[g]) begin
              word = stream_mem[g * STREAM_DEPTH + drive_index[g]];
              drive_index[g]++;
            end
          end
          MODE_CLEAN: begin
            if ($urandom_range(1, 100) <= valid_percent[g]) begin
              word = {1'b1, clean_word(g)};
            end
          end
          MODE_FORWARD: begin
            if (drive_index[g] < drive_length[g]) begin
              word = 25'h100_0000;
              drive_index[g]++;
            end
          end
          default: word = '0;
        endcase
      end
      samp_valid[g] = word[24];
      samp_data[g]  = word[23:0];
    end

    always @(posedge grp_clk[g]) begin
      grp_cycle[g]++;
      grp_edge_ps[g] = now_ps();
      if (!rst_n) begin
        bus_count[g] = 0;
        invalid_count[g] = 0;
      end else if (samp_valid[g]) begin
        valid_edge_ps[g][bus_count[g] % VALID_DEPTH]    = grp_edge_ps[g];
        valid_edge_cycle[g][bus_count[g] % VALID_DEPTH] = grp_cycle[g];
        bus_count[g]++;
      end else begin
        invalid_count[g]++;
      end
    end
  end

  // Waits for edges of one group clock. The edges are named one by one so
  // that every caller shares the simulator's four clock triggers.
  task automatic group_edges(input int g, input int count);
    repeat (count) begin
      case (g)
        0:       @(posedge grp_clk[0]);
        1:       @(posedge grp_clk[1]);
        2:       @(posedge grp_clk[2]);
        default: @(posedge grp_clk[3]);
      endcase
    end
  endtask

  // Drives the case's samples from the start, cut after cycles if given.
  task automatic stream_vectors(input int cycles);
    for (int g = 0; g < GROUPS; g++) begin
      drive_index[g]  = 0;
      drive_length[g] = (cycles > 0 && cycles < case_cycles) ? cycles : case_cycles;
      drive_mode[g]   = MODE_VECTOR;
    end
  endtask

  task automatic stream_clean(input int percent, input int amplitude);
    for (int g = 0; g < GROUPS; g++) begin
      valid_percent[g] = percent;
      noise[g]         = amplitude;
      drive_mode[g]    = MODE_CLEAN;
    end
  endtask

  task automatic stream_idle();
    for (int g = 0; g < GROUPS; g++) begin
      drive_mode[g] = MODE_IDLE;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_edges(g, 2);
    end
  endtask

  task automatic wait_vectors_done();
    for (int g = 0; g < GROUPS; g++) begin
      while (drive_index[g] < drive_length[g]) begin
        group_edges(g, 1);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_edges(g, 2);
    end
  endtask

  task automatic wait_driven(input int g, input longint count);
    while (drive_index[g] < count) begin
      group_edges(g, 1);
    end
  endtask

  // Stops the buses and waits until every group has registered an idle cycle.
  task automatic hold_buses();
    drive_hold = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      group_edges(g, 2);
    end
  endtask

  task automatic release_buses();
    drive_hold = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Record port
  // ----------------------------------------------------------------------------

  int          ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          ready_stretch = 0;
  bit          ready_value = 1'b1;

  logic [63:0] got_records [0:RECORD_DEPTH-1];
  longint      got_cycle [0:RECORD_DEPTH-1];
  bit          got_after_low [0:RECORD_DEPTH-1];
  int          got_count = 0;
  bit          ready_low_seen = 1'b0;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data = '0;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_HIGH:   ready_value = 1'b1;
      READY_LOW:    ready_value = 1'b0;
      READY_RANDOM: ready_value = ($urandom_range(1, 100) <= ready_percent);
      default: begin
        if (ready_stretch <= 0) begin
          ready_value   = !ready_value;
          ready_stretch = ready_value ? $urandom_range(1, 40) : $urandom_range(1, 300);
        end
        ready_stretch--;
      end
    endcase

    if (checks_on) begin
      if (!rst_n) begin
        if (rec_valid !== 1'b0) begin
          fail("rec_valid high while in reset");
        end
        hold_pending = 1'b0;
      end else begin
        if (hold_pending && (rec_valid !== 1'b1 || rec_data !== hold_data)) begin
          fail($sformatf("record %h withdrawn or changed before rec_ready", hold_data));
        end
        if (rec_valid === 1'b1 && ready_value) begin
          if (got_count < RECORD_DEPTH) begin
            got_records[got_count]   = rec_data;
            got_cycle[got_count]     = core_cycle + 1;
            got_after_low[got_count] = ready_low_seen;
          end
          got_count++;
          ready_low_seen = 1'b0;
        end
        hold_pending = (rec_valid === 1'b1) && !ready_value;
        hold_data    = rec_data;
      end
    end
    if (!ready_value) begin
      ready_low_seen = 1'b1;
    end
    rec_ready = ready_value;
  end

  task automatic clear_records();
    got_count      = 0;
    ready_low_seen = 1'b0;
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%h (class %0d early %0d trunc %0d tracks %h min %0d length %0d start %0d)",
                     record, record[63:62], record[61], record[60], record[59:44], record[43:39],
                     record[38:24], record[23:0]);
  endfunction

  // Waits until count records have come out, or until none has come for 5 us
  // after the buses went quiet, then for a quiet stretch.
  function automatic bit buses_quiet();
    for (int g = 0; g < GROUPS; g++) begin
      if (drive_mode[g] == MODE_CLEAN || drive_mode[g] == MODE_VECTOR && drive_index[g] < drive_length[g]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_records(input int count, input real limit_us, input real quiet_us);
    real deadline;
    real last;
    int  seen;
    deadline = $realtime + limit_us * 1000.0;
    last     = $realtime;
    seen     = got_count;
    while (got_count < count && $realtime < deadline) begin
      if (got_count != seen) begin
        seen = got_count;
        last = $realtime;
      end else if (buses_quiet() && $realtime - last > 5000.0) begin
        break;
      end
      #100;
    end
    #(quiet_us * 1000.0);
  endtask

  task automatic compare_records(input int first, input int count, input string what);
    int shown;
    shown = 0;
    for (int i = 0; i < count && i < got_count; i++) begin
      if (got_records[i] !== expect_records[first + i]) begin
        if (shown < 5) begin
          fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(got_records[i]),
                         record_text(expect_records[first + i])));
        end
        shown++;
      end
    end
    if (shown > 5) begin
      fail($sformatf("%s: %0d records differ in all", what, shown));
    end
    if (got_count != count) begin
      fail($sformatf("%s: %0d records came out, expected %0d", what, got_count, count));
    end
  endtask

  // The early bit of a record that drains right after an early close rests
  // on the merger's speed, so an early bit where none is expected is only
  // counted. Every other bit is compared.
  task automatic compare_records_early(input int count, input string what);
    int shown;
    int early_more;
    shown      = 0;
    early_more = 0;
    for (int i = 0; i < count && i < got_count; i++) begin
      if ({got_records[i][63:62], got_records[i][60:0]} !== {expect_records[i][63:62], expect_records[i][60:0]}
          || expect_records[i][61] && !got_records[i][61]) begin
        if (shown < 5) begin
          fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(got_records[i]),
                         record_text(expect_records[i])));
        end
        shown++;
      end else if (got_records[i][61] && !expect_records[i][61]) begin
        early_more++;
      end
    end
    if (shown > 5) begin
      fail($sformatf("%s: %0d records differ in all", what, shown));
    end
    if (got_count != count) begin
      fail($sformatf("%s: %0d records came out, expected %0d", what, got_count, count));
    end
    $display("%s: %0d records closed early where the model drained them", what, early_more);
  endtask

  // Records leave in the order in which their regions opened, so a cut stream
  // gives a prefix of the expected records. Every region that ended well
  // before the cut must be in that prefix.
  function automatic int closed_before(input int cut, input int gap);
    int          count;
    logic [63:0] record;
    longint      region_end;
    count = 0;
    for (int i = 0; i < case_records; i++) begin
      record = expect_records[i];
      region_end = longint'(record[23:0]) + longint'(record[38:24]) - 1;
      if (record[38:24] == 15'h7FFF || region_end + gap + survivor_depth + 5 + 96 >= cut) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  bit early_relaxed = 1'b0;

  task automatic compare_prefix(input int cut, input string what);
    int least;
    int shown;
    least = closed_before(cut, int'(meta[3][7:0]));
    shown = 0;
    for (int i = 0; i < got_count && i < case_records; i++) begin
      if ({got_records[i][63:62], got_records[i][60:0]} !== {expect_records[i][63:62], expect_records[i][60:0]}
          || got_records[i][61] !== expect_records[i][61] && !(early_relaxed && got_records[i][61])) begin
        if (shown < 3) begin
          fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(got_records[i]),
                         record_text(expect_records[i])));
        end
        shown++;
      end
    end
    if (got_count > case_records || got_count < least) begin
      fail($sformatf("%s: %0d records came out, expected %0d to %0d", what, got_count, least, case_records));
    end
  endtask
