// ----------------------------------------------------------------------------
// mds_tb_runs.svh  Testbench runs
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Reset and set-up
  // ----------------------------------------------------------------------------

  bit     reset_done = 1'b0;
  bit     case_since_reset = 1'b0;

  task automatic forget_state();
    for (int g = 0; g < GROUPS; g++) begin
      window_open[g]     = 1'b0;
      restart_pending[g] = 1'b0;
      drive_pause[g]     = 0;
    end
    clear_records();
  endtask

  task automatic reset_pulse(input real length_ns);
    rst_n = 1'b0;
    case_since_reset = 1'b0;
    forget_state();
    #(length_ns);
    rst_n = 1'b1;
    release_ring = ring_cycle;
    ring_last_byte = ring_cycle + 2;
  endtask

  task automatic reset_pulse_flag(input real length_ns);
    reset_done = 1'b0;
    reset_pulse(length_ns);
    reset_done = 1'b1;
  endtask

  // The ring domain leaves reset three ring_clk edges after rst_n rises, so
  // the earliest frame has its byte 0 registered at the fourth edge.
  task automatic first_access(input string what);
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (edge_ring - 5 != release_ring + 4) begin
      fail($sformatf("%s: first frame started at ring edge %0d after the release, expected 4", what,
                     edge_ring - 5 - release_ring));
    end
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID read in the first ring cycle after reset gives %h", what, value));
    end
  endtask

  // Runs that are not about resets start their traffic a few ring cycles
  // after the release.
  task automatic settle_access(input string what);
    repeat (4) @(posedge ring_clk);
    expect_reg(REG_ID, ID_VALUE, what);
  endtask

  task automatic check_defaults(input string what);
    logic [31:0] value;
    bit          stopped;
    expect_reg(REG_ID, ID_VALUE, what);
    expect_reg(REG_STATUS, 32'h0000_00F0, what);
    expect_reg(REG_DETECT_CFG, DETECT_DEFAULT, what);
    expect_reg(REG_CLOSE_CFG, CLOSE_DEFAULT, what);
    expect_reg(REG_DROPOUT_CFG, DROPOUT_DEFAULT, what);
    expect_reg(REG_SCRATCH_CFG, SCRATCH_DEFAULT, what);
    expect_reg(REG_GROUP_STATUS, 32'h0, what);
    expect_reg(REG_GROUP_DATA, 32'h0, what);
    expect_reg(REG_LOG_STATUS, 32'h0, what);
    expect_reg(REG_LOG_DATA_LO, 32'h0, what);
    expect_reg(REG_LOG_DATA_HI, 32'h0, what);
    expect_reg(REG_RECORD_COUNT, 32'h0, what);
    expect_reg(REG_EARLY_COUNT, 32'h0, what);
    group_read(2, ITEM_POSITION, value, stopped);
    if (!stopped) begin
      fail($sformatf("%s: group 2 read after reset not answered as stopped", what));
    end
  endtask

  task automatic configure(input logic [31:0] detect, input logic [31:0] close_gap,
                           input logic [31:0] dropout, input logic [31:0] scratch, input bit readback);
    reg_write(REG_DETECT_CFG, detect);
    reg_write(REG_CLOSE_CFG, close_gap);
    reg_write(REG_DROPOUT_CFG, dropout);
    reg_write(REG_SCRATCH_CFG, scratch);
    if (readback) begin
      expect_field(REG_DETECT_CFG, detect, 32'h0000_0F1F, "configuration read back");
      expect_field(REG_CLOSE_CFG, close_gap, 32'h0000_00FF, "configuration read back");
      expect_field(REG_DROPOUT_CFG, dropout, 32'h000F_FFFF, "configuration read back");
      expect_field(REG_SCRATCH_CFG, scratch, 32'h000F_FFFF, "configuration read back");
    end
  endtask

  task automatic setup_case(input bit readback);
    case_since_reset = 1'b1;
    configure(meta[2], meta[3], meta[4], meta[5], readback);
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, {"start of case ", case_name});
  endtask

  // The first case of a run starts from the power-up reset, with no pulse
  // of its own.
  task automatic restart_case(input string name, input bit readback);
    if (name != case_name) begin
      load_case(name);
    end
    stream_idle();
    if (case_since_reset) begin
      reset_pulse(100.0);
      settle_access({"reset before case ", name});
    end
    setup_case(readback);
    take_bases(4'b1111);
  endtask

  task automatic expect_counters(input int records, input string what);
    int early;
    early = 0;
    for (int i = 0; i < records; i++) begin
      early += expect_records[i][61];
    end
    expect_reg(REG_RECORD_COUNT, 32'(records), what);
    expect_reg(REG_EARLY_COUNT, 32'(early), what);
  endtask

  task automatic expect_no_drops(input string what);
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: group %0d dropped %0d events", what, g, value));
      end
    end
  endtask

  // A stop and start of every group clears the detectors, so that clean
  // samples from the testbench do not meet the end of a case's sample stream.
  // With every group stopped, the regions still open are closed and come out.
  task automatic restart_all(input string what);
    int before_stop;
    before_stop = got_count;
    command(4'b1111, 4'b0000);
    wait_groups(4'b0000, 4'b1111, what);
    #2000;
    if (got_count != before_stop) begin
      $display("%s: %0d regions closed when every group stopped", what, got_count - before_stop);
    end
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, what);
  endtask

  // ----------------------------------------------------------------------------
  // Log and history
  // ----------------------------------------------------------------------------

  // Compares the oldest unread entries, at most most of them, and when all
  // are read, checks that the log is then empty.
  task automatic check_log(input int total, input int most, input string what);
    logic [31:0] status;
    logic [63:0] entry;
    int          unread;
    int          expected_unread;

    expected_unread = (total > 248) ? 248 : total;
    reg_read(REG_LOG_STATUS, status);
    unread = int'(status[8:0]);
    if (unread != expected_unread || int'(status[31:16]) != total - expected_unread) begin
      fail($sformatf("%s: LOG_STATUS %h, expected %0d unread and overrun %0d", what, status,
                     expected_unread, total - expected_unread));
    end
    for (int i = 0; i < unread && i < expected_unread && i < most; i++) begin
      log_read(entry);
      if (entry !== got_records[total - expected_unread + i]) begin
        fail($sformatf("%s: log entry %0d is %h, record was %h", what, i, entry,
                       got_records[total - expected_unread + i]));
      end
    end
    if (expected_unread <= most) begin
      expect_reg(REG_LOG_STATUS, {status[31:16], 16'h0}, {what, ", log read out"});
      expect_reg(REG_LOG_DATA_LO, 32'h0, {what, ", log empty"});
      expect_reg(REG_LOG_DATA_HI, 32'h0, {what, ", log empty"});
    end else begin
      expect_reg(REG_LOG_STATUS, {status[31:16], 16'(expected_unread - most)}, {what, ", log partly read"});
    end
  endtask

  // With a cut, only segments that end before it are read.
  task automatic check_history(input int most, input string what, input int cut = 0);
    logic [43:0] item;
    logic [31:0] value;
    int          step;
    int          checked;
    int          segment;

    step = (case_history + most - 1) / ((most > 0) ? most : 1);
    step = (step < 1) ? 1 : step;
    checked = 0;
    for (int i = 0; i < case_history; i += step) begin
      item = expect_history[i];
      segment = int'({item[31:24], item[41:34]});
      if (cut > 0 && 256 * segment + 255 + survivor_depth + 8 >= cut) begin
        continue;
      end
      group_read_running(int'(item[43:42]), ITEM_HISTORY + 4 * int'(item[41:34]) + int'(item[33:32]), value);
      if (value !== item[31:0]) begin
        fail($sformatf("%s: history of group %0d address %0d track %0d is %h, expected %h", what,
                       item[43:42], item[41:34], item[33:32], value, item[31:0]));
      end
      checked++;
    end
    $display("%s: %0d of %0d history entries read and compared", what, checked, case_history);
  endtask

  // ----------------------------------------------------------------------------
  // Record bursts
  // ----------------------------------------------------------------------------

  // A burst is a run of at least 8 records, each within 16 core_clk cycles of
  // the one before, with rec_ready high all the time.
  int interval_histogram [17];

  function automatic int record_interval(output int bursts);
    int worst;
    int run;
    int longest;
    longint gap;
    worst   = -1;
    bursts  = 0;
    for (int gap = 0; gap <= 16; gap++) begin
      interval_histogram[gap] = 0;
    end
    run     = 1;
    longest = 0;
    for (int i = 1; i <= got_count && i <= RECORD_DEPTH; i++) begin
      gap = (i < got_count) ? got_cycle[i] - got_cycle[i - 1] : 1000;
      if (i < got_count && gap <= 16 && !got_after_low[i]) begin
        interval_histogram[gap]++;
        if (gap > 4) begin
          $display("records %0d and %0d: %0d core_clk cycles apart, rec_ready high", i - 1, i, gap);
        end
        run++;
        longest = (int'(gap) > longest) ? int'(gap) : longest;
      end else begin
        if (run >= 8) begin
          bursts++;
          worst = (longest > worst) ? longest : worst;
        end
        run     = 1;
        longest = 0;
      end
    end
    return worst;
  endfunction

  // ----------------------------------------------------------------------------
  // Workload
  // ----------------------------------------------------------------------------

  localparam int EVENT_FIGURE_OPEN  = 0;
  localparam int EVENT_FIGURE_CLOSE = 1;
  localparam int EVENT_STOP         = 2;
  localparam int EVENT_START        = 3;
  localparam int EVENT_OPEN         = 4;

  real figure_samples = 0.0;
  real figure_group = 0.0;

  longint event_position [24];
  int     event_group [24];
  int     event_kind [24];
  int     events = 0;

  task automatic add_event(input longint position, input int g, input int kind);
    event_position[events] = position;
    event_group[events]    = g;
    event_kind[events]     = kind;
    events++;
  endtask

  // The buses are held from the stop position until 30 cycles after the
  // stop command, so the count read in the hold is every sample that the
  // group takes before it stops. The read closes the group's loss window.
  task automatic workload_stop(input int g, input string what);
    logic [31:0] value;
    longint      late;

    hold_buses();
    late = bus_count[g] - base_index[g] - longint'(case_stop(g));
    group_read_running(g, ITEM_PROCESSED, value);
    if (window_open[g]) begin
      $display("%s: group %0d took %0d of %0d samples driven up to its stop", what, g,
               value - window_processed[g], bus_count[g] - window_bus[g]);
      if (longint'(value - window_processed[g]) != bus_count[g] - window_bus[g]) begin
        fail($sformatf("%s: group %0d took %0d samples up to its stop where %0d were driven", what, g,
                       value - window_processed[g], bus_count[g] - window_bus[g]));
      end
    end
    pause_on_write = 30;
    command(4'b0001 << g, 4'b0000);
    window_open[g]    = 1'b0;
    stop_processed[g] = value;
    release_buses();
    $display("%s: stop of group %0d took effect %0d samples after its position", what, g, late);
    if (late < 0 || late > 12) begin
      fail($sformatf("%s: stop of group %0d took effect %0d samples after its position", what, g, late));
    end
  endtask

  // The case's restart positions are the samples driven when the command
  // takes effect, so its frame is started that many ring cycles earlier.
  task automatic stream_workload(input bit figures, input int limit, input string what);
    longint last_restart;
    longint lead;
    longint samples;
    longint cycles;
    longint invalid;
    longint late;
    real    rate;
    real    lowest;
    real    total;
    longint swap_position;
    int     swap_group;
    int     swap_kind;
    int     g;

    // schedule
    events = 0;
    last_restart = 0;
    for (int h = 0; h < GROUPS; h++) begin
      lead = 220000 / grp_period_ps[h] - 1;
      if (case_stop(h) != 32'hFFFF_FFFF) begin
        add_event(longint'(case_stop(h)), h, EVENT_STOP);
      end
      if (case_restart(h) != 32'hFFFF_FFFF) begin
        add_event(longint'(case_restart(h)) - lead, h, EVENT_START);
        add_event(longint'(case_restart(h)) + 300, h, EVENT_OPEN);
        if (longint'(case_restart(h)) > last_restart) begin
          last_restart = longint'(case_restart(h));
        end
      end
    end
    if (figures) begin
      add_event(last_restart + 600, 0, EVENT_FIGURE_OPEN);
      add_event(case_cycles - 700, 0, EVENT_FIGURE_CLOSE);
    end
    for (int i = 1; i < events; i++) begin
      for (int j = i; j > 0 && event_position[j] < event_position[j - 1]; j--) begin
        swap_position         = event_position[j];
        swap_group            = event_group[j];
        swap_kind             = event_kind[j];
        event_position[j]     = event_position[j - 1];
        event_group[j]        = event_group[j - 1];
        event_kind[j]         = event_kind[j - 1];
        event_position[j - 1] = swap_position;
        event_group[j - 1]    = swap_group;
        event_kind[j - 1]     = swap_kind;
      end
    end

    // stream, each loss window from the bases
    for (int h = 0; h < GROUPS; h++) begin
      window_bus[h]       = base_index[h];
      window_invalid[h]   = invalid_count[h];
      window_processed[h] = base_processed[h];
      window_open[h]      = 1'b1;
    end
    stream_vectors(limit);
    for (int i = 0; i < events; i++) begin
      g = event_group[i];
      if (event_position[i] > drive_length[g] - 200) begin
        continue;
      end
      while (bus_count[g] - base_index[g] < event_position[i]) begin
        group_edges(g, 1);
      end
      case (event_kind[i])
        EVENT_FIGURE_OPEN: begin
          for (int h = 0; h < GROUPS; h++) begin
            if (window_open[h]) begin
              close_loss_window(h, what);
            end else begin
              open_window(h);
            end
          end
        end
        EVENT_FIGURE_CLOSE: begin
          lowest = 1.0e9;
          total  = 0.0;
          for (int h = 0; h < GROUPS; h++) begin
            close_window(h, samples, cycles, invalid);
            rate = (cycles > 0) ? 4.0 * real'(samples) / real'(cycles) : 0.0;
            $display("%s: group %0d took %0d samples in %0d cycles with samples, all groups running, %0d held",
                     what, h, samples, cycles, invalid);
            if (samples != cycles) begin
              fail($sformatf("%s: group %0d took %0d samples where %0d were driven", what, h, samples, cycles));
            end
            if (cycles < 500) begin
              fail($sformatf("%s: throughput window of group %0d is only %0d cycles", what, h, cycles));
            end
            total  += rate;
            lowest = (rate < lowest) ? rate : lowest;
          end
          figure_samples = total;
          figure_group   = lowest;
        end
        EVENT_STOP: begin
          workload_stop(g, what);
        end
        EVENT_START: begin
          restart_start(g);
          late = edge_bus[g] - base_index[g] - longint'(case_restart(g));
          $display("%s: restart of group %0d took effect %0d samples after its position", what, g, late);
          if (late < 0 || late > 12) begin
            fail($sformatf("%s: restart of group %0d took effect %0d samples after its position", what, g, late));
          end
        end
        default: begin
          if (!window_open[g]) begin
            open_window(g);
          end
        end
      endcase
    end
    wait_vectors_done();
    stream_idle();

    // the last stretch of every running group
    for (int h = 0; h < GROUPS; h++) begin
      if (window_open[h]) begin
        close_loss_window(h, what);
      end
    end
  endtask

  // Stop latencies, and restart latencies if asked, of every group on clean
  // samples.
  task automatic clean_latencies(input bit restarts, input string what);
    int records;
    restart_all(what);
    records = got_count;
    take_bases(4'b1111);
    stream_clean(100, 0);
    group_edges(0, 100);
    for (int g = 0; g < GROUPS; g++) begin
      measure_stop(g, what);
      group_edges(0, 60);
    end
    for (int g = 0; g < GROUPS && restarts; g++) begin
      restart_stop(g, what);
      group_edges(g, 40);
      restart_start(g);
      group_edges(g, 120);
      hold_buses();
      restart_finish(what);
      take_bases(4'b0001 << g);
      release_buses();
    end
    stream_idle();
    #1000;
    if (got_count != records) begin
      fail($sformatf("%s: %0d records from clean samples", what, got_count - records));
    end
  endtask

  // The workload case, whole or cut after limit cycles.
  task automatic workload_case(input bit figures, input int limit, input string what);
    restart_case("workload", 1'b1);
    stream_workload(figures, limit, what);
    wait_records(case_records, 400.0, 1.0);
    restart_finish(what);
    if (limit > 0) begin
      compare_prefix(limit, what);
    end else begin
      compare_records(0, case_records, what);
      expect_counters(case_records, what);
      check_log(case_records, 1000, what);
      check_history(1000, what);
    end
    expect_no_drops(what);
  endtask

  task automatic run_workload();
    int bursts;
    int interval;

    watchdog_us = 600.0;
    settle_access("power-up");
    workload_case(1'b1, 0, "workload");
    clean_latencies(1'b0, "workload, clean samples");

    restart_case("burst", 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    compare_records(0, case_records, "burst");
    interval = record_interval(bursts);
    $display("burst: %0d bursts of 8 or more records", bursts);
    for (int gap = 1; gap <= 16; gap++) begin
      if (interval_histogram[gap] > 0) begin
        $display("burst: %0d records %0d core_clk cycles after the one before", interval_histogram[gap], gap);
      end
    end
    if (bursts == 0) begin
      fail("burst: no burst of 8 or more records came out, so record_cycles was not measured");
    end else if (interval > 4) begin
      fail($sformatf("burst: records %0d core_clk cycles apart within a burst, bound 4", interval));
    end

    $display("FIGURE samples_per_cycle %0.3f", figure_samples);
    $display("FIGURE group_samples_per_cycle %0.3f", figure_group);
    $display("FIGURE record_cycles %0d", interval);
    $display("FIGURE stop_cycles %0d", stop_worst);
    $display("FIGURE restart_cycles %0d", restart_worst);
    if (figure_samples < 16.0) begin
      fail($sformatf("samples_per_cycle %0.3f, bound 16.0", figure_samples));
    end
    if (figure_group < 4.0) begin
      fail($sformatf("group_samples_per_cycle %0.3f, bound 4.0", figure_group));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Slow group clocks
  // ----------------------------------------------------------------------------

  task automatic set_group_periods(input longint period);
    for (int g = 0; g < GROUPS; g++) begin
      grp_period_ps[g] = period + GRP_OFFSET_PS[g];
    end
  endtask

  // The workload up to the end of group 0's stop and restart, then clean
  // samples for every group, at 50 MHz and at 43 MHz, the lowest group clock
  // at which both latency bounds hold.
  task automatic run_slow_clock();
    int stop_50;
    int restart_50;

    watchdog_us = 600.0;
    set_group_periods(20000);
    settle_access("power-up");
    load_case("workload");
    workload_case(1'b0, int'(case_restart(0)) + 500, "workload at 50 MHz");
    clean_latencies(1'b1, "clean samples at 50 MHz");
    stop_50    = stop_worst;
    restart_50 = restart_worst;

    set_group_periods(23256);
    repeat (4) @(posedge ring_clk);
    clean_latencies(1'b1, "clean samples at 43 MHz");

    $display("FIGURE slow_stop_cycles %0d", stop_worst);
    $display("FIGURE slow_restart_cycles %0d", restart_worst);
    $display("worst at 50 MHz: stop %0d core_clk cycles, restart %0d grp_clk cycles", stop_50, restart_50);
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  bit traffic_on = 1'b0;

  // Reads RECORD_COUNT over and over, so that a reset meets a frame in flight.
  task automatic ring_traffic();
    logic [31:0] value;
    while (traffic_on && rst_n) begin
      reg_read(REG_RECORD_COUNT, value);
    end
  endtask

  task automatic expect_fresh_groups(input string what);
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_POSITION, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: group %0d position %0d, expected 0", what, g, value));
      end
      group_read_running(g, ITEM_PROCESSED, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: group %0d processed %0d samples, expected 0", what, g, value));
      end
    end
  endtask

  // A write and a start command inside rst_n, with samples on every bus, and
  // writes whose first bytes meet the three ring_clk edges before the ring
  // domain leaves reset. None of them is taken.
  task automatic transfers_in_reset();
    logic [31:0] value;
    longint      low;

    rst_n = 1'b0;
    forget_state();
    stream_clean(100, 0);
    @(negedge ring_clk);
    low = ring_cycle;
    raw_frame({32'h0000_0033, 1'b1, REG_CLOSE_CFG, NODE}, low + 1);
    raw_frame({32'h0000_00F0, 1'b1, REG_COMMAND, NODE}, low + 8);
    rst_n = 1'b1;
    release_ring   = ring_cycle;
    ring_last_byte = ring_cycle + 2;
    first_access("frames inside rst_n");
    expect_reg(REG_CLOSE_CFG, CLOSE_DEFAULT, "write frame inside rst_n");
    expect_reg(REG_STATUS, 32'h0000_00F0, "start command inside rst_n");

    // samples are counted from the release of the group domain, three
    // grp_clk edges after rst_n rises
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, "samples through rst_n");
    hold_buses();
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_POSITION, value);
      if (longint'(value) != bus_count[g] - 3) begin
        fail($sformatf("samples through rst_n: group %0d position %0d, %0d valid samples since the release",
                       g, value, bus_count[g]));
      end
    end
    release_buses();
    stream_idle();

    for (int n = 1; n <= 3; n++) begin
      rst_n = 1'b0;
      forget_state();
      #100;
      @(negedge ring_clk);
      rst_n = 1'b1;
      release_ring = ring_cycle;
      raw_frame({32'h0000_0033, 1'b1, REG_CLOSE_CFG, NODE}, release_ring + n);
      expect_reg(REG_CLOSE_CFG, CLOSE_DEFAULT, $sformatf("write frame from ring edge %0d after the release", n));
    end
    expect_reg(REG_STATUS, 32'h0000_00F0, "after frames across the release");

  endtask

  task automatic run_resets();
    longint cut;
    longint stop_at;

    watchdog_us = 400.0;
    first_access("power-up");
    check_defaults("after power-up");
    transfers_in_reset();

    // soft reset of one group alone, the others running
    load_case("dense");
    setup_case(1'b1);
    expect_fresh_groups("dense start");
    take_bases(4'b1111);
    stream_vectors(0);
    open_window(0);
    for (int h = 1; h < GROUPS; h++) begin
      wait_driven(h, case_cycles * h / 5);
      command(4'b0001 << h, 4'b0001 << h);
      wait_groups(4'b0001 << h, 4'b0000, "soft reset");
    end
    wait_driven(0, case_cycles - 300);
    close_loss_window(0, "soft resets of groups 1 to 3");
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    compare_records(0, case_records, "dense with soft resets");
    expect_counters(case_records, "dense with soft resets");
    expect_no_drops("dense with soft resets");

    // rst_n in mid-traffic, samples still driven while it is low
    reset_pulse(100.0);
    first_access("reset before mid-traffic reset");
    setup_case(1'b0);
    take_bases(4'b1111);
    stream_vectors(0);
    wait_driven(0, case_cycles / 2);
    traffic_on = 1'b1;
    fork
      ring_traffic();
    join_none
    #(137.0 + $urandom_range(0, 40));
    cut = bus_count[0];
    rst_n = 1'b0;
    traffic_on = 1'b0;
    compare_prefix(int'(cut), "records before the mid-traffic reset");
    forget_state();
    #200;
    stream_idle();
    rst_n = 1'b1;
    release_ring   = ring_cycle;
    ring_last_byte = ring_cycle + 2;
    first_access("mid-traffic reset");
    check_defaults("after mid-traffic reset");
    setup_case(1'b0);
    expect_fresh_groups("after mid-traffic reset");

    // come up clean, then each group's restart on its own
    take_bases(4'b1111);
    stream_vectors(0);
    stop_at = case_cycles * 2 / 3;
    wait_driven(0, stop_at);
    stream_idle();
    wait_records(closed_before(int'(stop_at), int'(meta[3][7:0])), 100.0, 1.0);
    compare_prefix(int'(stop_at), "after mid-traffic reset");
    restart_all("after mid-traffic reset");
    take_bases(4'b1111);
    stream_clean(100, 0);
    for (int g = 0; g < GROUPS; g++) begin
      restart_stop(g, "restart after soft reset");
      group_edges(g, 20);
      restart_start(g);
      group_edges(g, 80);
      hold_buses();
      restart_finish("restart after soft reset");
      take_bases(4'b1111);
      release_buses();
    end
    stream_idle();
  endtask

  // ----------------------------------------------------------------------------
  // Minimum reset length
  // ----------------------------------------------------------------------------

  bit chaos_on = 1'b0;

  task automatic chaos_traffic();
    logic [31:0] value;
    logic [63:0] entry;
    bit          stopped;
    while (chaos_on && rst_n) begin
      case ($urandom_range(0, 6))
        0: reg_write(REG_DETECT_CFG, $urandom);
        1: reg_write(REG_CLOSE_CFG, $urandom);
        2: command($urandom, $urandom);
        3: group_read($urandom_range(0, 3), $urandom_range(0, 5), value, stopped);
        4: log_read(entry);
        5: reg_read($urandom_range(0, 127), value);
        default: command(4'b0000, 4'b1111);
      endcase
    end
  endtask

  // Streams the case from its start and checks the records up to cut. The
  // stream goes on, so that the next reset meets traffic.
  task automatic come_up(input int cut, input string what, input bit access = 1'b1);
    if (access) begin
      first_access(what);
    end
    expect_reg(REG_CLOSE_CFG, CLOSE_DEFAULT, what);
    expect_reg(REG_STATUS, 32'h0000_00F0, what);
    setup_case(1'b0);
    stream_vectors(0);
    wait_driven(0, cut);
    wait_records(closed_before(cut, int'(meta[3][7:0])), 50.0, 0.0);
    compare_prefix(cut, what);
  endtask

  // After a reset every group must come up stopped, start within the
  // restart bound and count its position from the release. One group is
  // measured each time, in turn. Samples that were still driven across the
  // release may be missed while the group domain leaves reset.
  task automatic come_up_started(input int g, input string what);
    logic [31:0] value;
    longint      early;
    longint      missed;
    early = bus_count[g];
    first_access(what);
    expect_reg(REG_STATUS, 32'h0000_00F0, what);
    stream_clean(100, 0);
    command(4'b0000, 4'b1111);
    stop_processed[g]   = '0;
    restart_edge_grp[g] = edge_grp[g];
    restart_pending[g]  = 1'b1;
    wait_groups(4'b1111, 4'b0000, what);
    group_edges(g, 40);
    hold_buses();
    restart_finish(what);
    group_read_running(g, ITEM_POSITION, value);
    missed = bus_count[g] - longint'(value);
    if (missed < 0 || missed > 4 || missed > early) begin
      fail($sformatf("%s: group %0d position %0d, %0d valid samples driven, %0d of them across the release",
                     what, g, value, bus_count[g], early));
    end
    release_buses();
    if (got_count != 0) begin
      fail($sformatf("%s: %0d records from clean samples", what, got_count));
    end
  endtask

  task automatic run_reset_min();
    int          cut;
    int          trigger;
    int          count;
    int          g;
    real         length;
    logic [31:0] value;
    logic [63:0] entry;
    bit          stopped;

    watchdog_us = 900.0;
    length = RESET_MIN_NS;
    first_access("power-up");
    load_case("dense");
    cut = 480;
    trigger = 0;
    for (int i = 0; i < case_records && trigger == 0; i++) begin
      trigger = int'(expect_records[i][23:0]) + int'(expect_records[i][38:24]) + survivor_depth + 7;
      if (closed_before(trigger - 20, int'(meta[3][7:0])) < 2) begin
        trigger = 0;
      end
    end
    if (trigger == 0) begin
      fail("dense case has too few records for the reset sweep across an event crossing");
      trigger = cut;
    end

    // random state
    stream_clean(70, 10);
    ready_mode = READY_RANDOM;
    chaos_on = 1'b1;
    fork
      chaos_traffic();
    join_none
    #(2000.0 + $urandom_range(0, 2000));
    chaos_on = 1'b0;
    reset_pulse(length);
    ready_mode = READY_HIGH;
    stream_idle();
    come_up(cut, "after reset from a random state");

    // during a ring write and its strobe to core_clk
    for (int k = 0; k < 5; k++) begin
      fork
        begin
          @(write_edge);
          repeat (k) @(posedge core_clk);
          #1;
          reset_pulse_flag(length);
        end
      join_none
      reg_write(REG_CLOSE_CFG, 32'h0000_0023);
      wait (reset_done);
      stream_idle();
      come_up(k == 4 ? trigger - 20 : cut, $sformatf("after reset %0d core_clk cycles into a ring write", k));
    end

    // during an event crossing the FIFO
    for (int k = 0; k < 6; k++) begin
      wait_driven(0, trigger);
      repeat (k) @(posedge core_clk);
      #1;
      reset_pulse(length);
      stream_idle();
      come_up(k == 5 ? cut : trigger - 20, $sformatf("after reset %0d core_clk cycles into an event crossing", k));
    end

    // during a group read handshake, to its acknowledge on ring_clk
    for (int k = 0; k < 24; k++) begin
      reset_done = 1'b0;
      fork
        begin
          @(write_edge);
          repeat (k) @(posedge grp_clk[1]);
          #1;
          reset_pulse_flag(length);
        end
      join_none
      group_read(1, ITEM_POSITION, value, stopped);
      wait (reset_done);
      stream_idle();
      come_up(cut, $sformatf("after reset %0d grp_clk cycles into a group read", k));
      group_read_running(1, ITEM_POSITION, value);
      if (value < 32'(cut) || value > 32'(bus_count[1])) begin
        fail($sformatf("group read after reset %0d grp_clk cycles into a read gives position %0d", k, value));
      end
    end
    stream_idle();

    // during a stop and during a restart, which is a soft reset of the group
    reset_pulse(length);
    come_up_started(0, "before the stop and restart sweeps");
    for (int k = 0; k < 24; k++) begin
      g = k % GROUPS;
      reset_done = 1'b0;
      fork
        begin
          @(write_edge);
          repeat (k) @(posedge core_clk);
          #1;
          reset_pulse_flag(length);
        end
      join_none
      command(4'b0001 << g, 4'b0000);
      wait (reset_done);
      stream_idle();
      come_up_started(g, $sformatf("after reset %0d core_clk cycles into a stop of group %0d", k, g));
    end
    for (int k = 0; k < 28; k++) begin
      g = k % GROUPS;
      command(4'b0001 << g, 4'b0000);
      wait_groups(4'b0000, 4'b0001 << g, "stop before the restart sweep");
      reset_done = 1'b0;
      fork
        begin
          @(write_edge);
          repeat (k) @(posedge core_clk);
          #1;
          reset_pulse_flag(length);
        end
      join_none
      command(4'b0000, 4'b0001 << g);
      wait (reset_done);
      stream_idle();
      come_up_started(g, $sformatf("after reset %0d core_clk cycles into a restart of group %0d", k, g));
    end
    stream_idle();

    // while a logged record's count crosses to ring_clk
    reset_pulse(length);
    come_up(cut, "before the log sweep");
    for (int k = 0; k < 18; k++) begin
      count = got_count;
      wait (got_count > count);
      repeat (k) @(posedge core_clk);
      #1;
      reset_pulse(length);
      stream_idle();
      first_access($sformatf("after reset %0d core_clk cycles after a record", k));
      expect_reg(REG_LOG_STATUS, 32'h0, "log after a reset");
      expect_reg(REG_LOG_DATA_LO, 32'h0, "log after a reset");
      expect_reg(REG_LOG_DATA_HI, 32'h0, "log after a reset");
      come_up(cut, $sformatf("after reset %0d core_clk cycles after a record", k), 1'b0);
      reg_read(REG_LOG_STATUS, value);
      log_read(entry);
      if (value[31:16] !== 16'h0 || value[8:0] == 9'h0 || entry !== got_records[0]) begin
        fail($sformatf("log after reset %0d core_clk cycles after a record: LOG_STATUS %h, oldest entry %h, first record %h",
                       k, value, entry, got_records[0]));
      end
    end
    stream_idle();
  endtask

  // ----------------------------------------------------------------------------
  // Back-pressure and overflow
  // ----------------------------------------------------------------------------

  // Checks what a record must hold whatever was lost: class by the rule of the
  // configuration, a track, a length, and the early count.
  task automatic check_record_properties(input string what);
    logic [63:0] record;
    int          tracks;
    int          length;
    int          expected_class;
    int          early;
    int          shown;

    early = 0;
    shown = 0;
    for (int i = 0; i < got_count && i < RECORD_DEPTH; i++) begin
      record = got_records[i];
      tracks = $countones(record[59:44]);
      length = int'(record[38:24]);
      early += record[61];
      if (tracks >= int'(meta[4][19:16]) && length <= int'(meta[4][15:0])) begin
        expected_class = 1;
      end else if (tracks <= int'(meta[5][19:16]) && length >= int'(meta[5][15:0])) begin
        expected_class = 2;
      end else begin
        expected_class = 0;
      end
      if ((int'(record[63:62]) != expected_class || tracks == 0 || length == 0) && shown < 5) begin
        fail($sformatf("%s: record %0d %s breaks the classification rule", what, i, record_text(record)));
        shown++;
      end
    end
    expect_reg(REG_RECORD_COUNT, 32'(got_count), what);
    expect_reg(REG_EARLY_COUNT, 32'(early), what);
  endtask

  // The overflow case is cut after its first round, when the first early
  // close has drained and the next scratch region holds the close pointer.
  localparam int OVERFLOW_CUT = 4500;

  task automatic run_backpressure();
    int          early;
    int          drops;
    int          kept;
    longint      zero_start;
    logic [31:0] value;

    watchdog_us = 700.0;
    settle_access("power-up");

    // burst with rec_ready low in random and long stretches
    restart_case("burst", 1'b0);
    ready_mode = READY_STRETCH;
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 300.0, 0.0);
    ready_mode = READY_HIGH;
    wait_records(case_records, 100.0, 1.0);
    compare_records(0, case_records, "burst with back-pressure");
    expect_counters(case_records, "burst with back-pressure");
    check_log(case_records, 1000, "burst with back-pressure");

    // open-region table overflow
    restart_case("overflow", 1'b0);
    early_relaxed = 1'b1;
    stream_vectors(OVERFLOW_CUT);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 100.0, 1.0);
    compare_prefix(OVERFLOW_CUT, "overflow");
    check_record_properties("overflow");
    check_history(1000, "overflow", OVERFLOW_CUT);
    expect_no_drops("overflow");
    early = 0;
    for (int i = 0; i < got_count; i++) begin
      early += got_records[i][61];
    end
    if (early == 0) begin
      fail("overflow: no region closed early, so the table overflow is not tested");
    end
    if (got_count > 248) begin
      expect_reg(REG_STATUS, 32'h0000_100F, "overflow, log overrun");
    end
    check_log(got_count, 8, "overflow");
    expect_reg(REG_STATUS, 32'h0000_000F, "overflow, after LOG_STATUS read");

    // event FIFO overflow: rec_ready held low until the table is full, the
    // intake stops and the group FIFOs fill. The case runs whole here,
    // because no region opens between its first round and the cut, so the
    // FIFOs fill only with the regions after it.
    restart_case("overflow", 1'b0);
    kept = 4;
    stream_vectors(0);
    wait_records(kept, 100.0, 0.0);
    ready_mode = READY_LOW;
    wait_driven(0, 3500);

    // a restart while the table is full and rec_ready is low
    restart_stop(2, "restart with the intake stopped");
    group_edges(2, 30);
    restart_start(2);
    group_edges(2, 120);
    hold_buses();
    restart_finish("restart with the intake stopped");
    release_buses();

    wait_vectors_done();
    stream_idle();
    ready_mode = READY_HIGH;
    wait_records(case_records, 100.0, 1.0);
    drops = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      $display("overflow with rec_ready low: group %0d dropped %0d events", g, value);
      drops += int'(value);
    end
    if (drops == 0) begin
      fail("overflow with rec_ready low: no event was dropped at a full FIFO");
    end
    $display("overflow with rec_ready low: %0d records", got_count);
    for (int i = 0; i < kept; i++) begin
      if (got_records[i] !== expect_records[i]) begin
        fail($sformatf("overflow with rec_ready low: record %0d is %s, expected %s", i,
                       record_text(got_records[i]), record_text(expect_records[i])));
      end
    end
    check_record_properties("overflow with rec_ready low");
    check_log(got_count, 8, "overflow with rec_ready low");
    early_relaxed = 1'b0;

    // region length: noise without signal on group 3, alone in the merge,
    // for longer than 32,767 samples
    stream_idle();
    reset_pulse(100.0);
    settle_access("length saturation");
    command(4'b0000, 4'b1000);
    wait_groups(4'b1000, 4'b0000, "length saturation");
    valid_percent[3] = 100;
    noise[3]         = 0;
    drive_mode[3]    = MODE_CLEAN;
    group_edges(3, 300);
    zero_start = bus_count[3];
    noise[3] = 10;
    zero_bits[3] = 33000;
    while (zero_bits[3] > 0) begin
      group_edges(3, 100);
    end
    noise[3] = 0;
    group_edges(3, 300);
    stream_idle();
    wait_records(1, 50.0, 1.0);
    if (got_count != 1) begin
      fail($sformatf("length saturation: %0d records, expected 1", got_count));
    end else if (got_records[0][63:62] != 2'd0 || got_records[0][59:44] != 16'hF000
                 || got_records[0][38:24] != 15'h7FFF || got_records[0][61:60] != 2'b00
                 || longint'(got_records[0][23:0]) < zero_start - 32 || longint'(got_records[0][23:0]) > zero_start + 32) begin
      fail($sformatf("length saturation: record %s after zero samples from position %0d",
                     record_text(got_records[0]), zero_start));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Log reads racing records
  // ----------------------------------------------------------------------------

  logic [63:0] log_entry [0:RECORD_DEPTH-1];
  logic [15:0] log_overrun_before [0:RECORD_DEPTH-1];
  logic [15:0] log_overrun_after [0:RECORD_DEPTH-1];
  int          log_count = 0;
  bit          log_reading = 1'b0;
  bit          log_reader_done = 1'b1;
  logic [15:0] log_overrun = '0;

  task automatic log_reader();
    logic [31:0] status;
    logic [63:0] entry;
    log_reader_done = 1'b0;
    log_count = 0;
    reg_read(REG_LOG_STATUS, status);
    while (log_reading || status[8:0] != 0) begin
      if (status[8:0] != 0 && log_count < RECORD_DEPTH) begin
        log_read(entry);
        log_entry[log_count]          = entry;
        log_overrun_before[log_count] = status[31:16];
        reg_read(REG_LOG_STATUS, status);
        log_overrun_after[log_count]  = status[31:16];
        log_count++;
      end else begin
        reg_read(REG_LOG_STATUS, status);
      end
    end
    log_overrun = status[31:16];
    log_reader_done = 1'b1;
  endtask

  task automatic check_log_race(input string what);
    int  next;
    int  skipped;
    int  found;
    bit  torn;

    next    = 0;
    skipped = 0;
    for (int i = 0; i < log_count; i++) begin
      found = -1;
      torn  = 1'b0;
      for (int j = next; j < got_count && found < 0; j++) begin
        if (got_records[j] === log_entry[i]) begin
          found = j;
        end
      end
      if (found < 0 && log_overrun_after[i] != log_overrun_before[i]) begin
        for (int j = next + 1; j < got_count && found < 0; j++) begin
          if (got_records[j][63:32] === log_entry[i][63:32]) begin
            for (int x = next; x < j; x++) begin
              if (got_records[x][31:0] === log_entry[i][31:0]) begin
                found = j;
                torn  = 1'b1;
              end
            end
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: log entry %0d %h, read with overrun count %0d then %0d, is not a later record",
                       what, i, log_entry[i], log_overrun_before[i], log_overrun_after[i]));
        if (i + 1 < log_count) begin
          $display("%s: next log entry %h", what, log_entry[i + 1]);
        end
        return;
      end
      if (torn) begin
        $display("%s: log entry %0d read across an overrun", what, i);
      end
      skipped += found - next;
      next = found + 1;
    end
    $display("%s: %0d records, %0d read from the log, %0d passed over, overrun count %0d",
             what, got_count, log_count, skipped, log_overrun);
    if (next != got_count) begin
      fail($sformatf("%s: log read out to record %0d of %0d", what, next, got_count));
    end
    if (skipped != int'(log_overrun)) begin
      fail($sformatf("%s: %0d records passed over, overrun count %0d", what, skipped, log_overrun));
    end
  endtask

  task automatic run_log_race();
    watchdog_us = 800.0;
    settle_access("power-up");

    // reads from the start of a burst
    restart_case("burst", 1'b0);
    log_reading = 1'b1;
    log_reader_done = 1'b0;
    fork
      log_reader();
    join_none
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    log_reading = 1'b0;
    wait (log_reader_done);
    compare_records(0, case_records, "burst with log reads");
    check_log_race("burst with log reads");

    // reads that start late in the drain after an early close, so that the
    // burst overruns the log
    restart_case("overflow", 1'b0);
    early_relaxed = 1'b1;
    stream_vectors(OVERFLOW_CUT);
    wait_records(200, 300.0, 0.0);
    log_reading = 1'b1;
    log_reader_done = 1'b0;
    fork
      log_reader();
    join_none
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 100.0, 1.0);
    log_reading = 1'b0;
    wait (log_reader_done);
    compare_prefix(OVERFLOW_CUT, "overflow with log reads");
    check_log_race("overflow with log reads");
    if (log_overrun == 0) begin
      fail("overflow with log reads: the log was not overrun");
    end
    early_relaxed = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Review findings
  // ----------------------------------------------------------------------------

  // R5: the first group read after a soft reset, when the reads before it left
  // the handshake on an odd count, must return fresh data. The read follows a
  // stop and start command with one more idle ring cycle each time, until the
  // top forwards it to the group in the first ring cycle that it may.
  task automatic review_first_read(input int g);
    logic [31:0] value;
    bit          stopped;
    bit          seen_stopped;
    bit          done;
    longint      bus_before;

    grp_period_ps[g] = 20000 + GRP_OFFSET_PS[g];
    repeat (4) @(posedge ring_clk);
    group_read_running(g, ITEM_WRITTEN, value);
    group_read_running(g, ITEM_DROPPED, value);
    group_read_running(g, ITEM_STATUS, value);
    seen_stopped = 1'b0;
    done = 1'b0;
    for (int k = 0; k < 24 && !done; k++) begin
      wait_groups(4'b0001 << g, 4'b0000, "R5");
      command(4'b0001 << g, 4'b0001 << g);
      group_read_at(g, ITEM_POSITION, ring_last_byte + 2 + k, value, stopped);
      bus_before = read_edge_bus[g];
      if (stopped) begin
        seen_stopped = 1'b1;
      end else begin
        done = 1'b1;
        $display("R5: group %0d read %0d ring_clk cycles after the command is the first one served", g, 7 + k);
        if (!seen_stopped) begin
          fail("R5: the first read after the command was already served, so no read met the restart");
        end
        if (value < 32'(bus_before) - 2 || value > 32'(bus_count[g])) begin
          fail($sformatf("R5: first read after restart gives position %0d, the bus was at %0d to %0d",
                         value, bus_before, bus_count[g]));
        end
        group_read_running(g, ITEM_STATUS, value);
        if (value[2:0] !== 3'b001) begin
          fail($sformatf("R5: group %0d status item %h after restart, expected running only", g, value));
        end
      end
    end
    if (!done) begin
      fail("R5: no read was served within 24 ring_clk cycles of the restart");
    end
    grp_period_ps[g] = 7000 + GRP_OFFSET_PS[g];
    repeat (4) @(posedge ring_clk);
  endtask

  // R7: a DETECT_CFG write in each ring cycle around a restart. The group
  // then runs a fixed stretch of samples over one whole segment, and the
  // segment's history shows the threshold that the group captured. The
  // restart runs on a slow group clock, so that group_ready comes within the
  // ring cycles that the write can reach.
  localparam int LEAD    = 48;
  localparam int SEGMENT = 256;
  localparam int TAIL    = 64;

  logic [24:0] pattern_words [0:LEAD+SEGMENT+TAIL-1];
  logic [1:0]  pattern_end_bits [4];
  logic [23:0] calibrated [2][4];
  logic [23:0] trial_entry [4];

  // The pattern and every pad before it start from two zero bits on each
  // track and the pad ends on two zero bits, so the detector sees one
  // unbroken PR4 sequence.
  task automatic make_pattern(input int g);
    for (int t = 0; t < 4; t++) begin
      pr4_bits[g][t] = 2'b00;
      zero_run[g][t] = 0;
    end
    noise[g] = 2;
    for (int i = 0; i < LEAD + SEGMENT + TAIL; i++) begin
      pattern_words[i] = {1'b1, clean_word(g)};
    end
    noise[g] = 0;
    for (int t = 0; t < 4; t++) begin
      pattern_end_bits[t] = pr4_bits[g][t];
    end
  endtask

  task automatic pattern_trial(input int g, input logic [4:0] old_threshold, input logic [4:0] new_threshold,
                               input bit write_after, input int gap);
    longint      position;
    longint      start;
    int          pad;
    logic [31:0] value;

    reg_write(REG_DETECT_CFG, {20'h0, 4'h2, 3'b000, old_threshold});
    grp_period_ps[g] = 16000 + GRP_OFFSET_PS[g];
    repeat (2) @(posedge ring_clk);
    if (write_after) begin
      command(4'b0001 << g, 4'b0001 << g);
      reg_write_at(REG_DETECT_CFG, {20'h0, 4'h2, 3'b000, new_threshold}, ring_last_byte + 2 + gap);
    end else begin
      reg_write(REG_DETECT_CFG, {20'h0, 4'h2, 3'b000, new_threshold});
      command_at(4'b0001 << g, 4'b0001 << g, ring_last_byte + 2 + gap);
    end
    wait_groups(4'b0001 << g, 4'b0000, "R7");
    grp_period_ps[g] = 7000 + GRP_OFFSET_PS[g];

    // pad to a segment start, then the pattern
    zero_bits[g] = 2;
    while (zero_bits[g] != 0) begin
      group_edges(g, 1);
    end
    drive_mode[g] = MODE_IDLE;
    group_edges(g, 2);
    position = bus_count[g];
    start = ((position + LEAD + 64 + SEGMENT - 1) / SEGMENT) * SEGMENT;
    pad = int'(start - LEAD - position);
    for (int t = 0; t < 4; t++) begin
      pr4_bits[g][t] = 2'b00;
      zero_run[g][t] = 0;
    end
    for (int i = 0; i < pad; i++) begin
      zero_bits[g] = (i >= pad - 2) ? 1 : 0;
      stream_mem[g * STREAM_DEPTH + i] = {1'b1, clean_word(g)};
    end
    for (int i = 0; i < LEAD + SEGMENT + TAIL; i++) begin
      stream_mem[g * STREAM_DEPTH + pad + i] = pattern_words[i];
    end
    drive_index[g]  = 0;
    drive_length[g] = pad + LEAD + SEGMENT + TAIL;
    drive_mode[g]   = MODE_VECTOR;
    while (drive_index[g] < drive_length[g]) begin
      group_edges(g, 1);
    end
    for (int t = 0; t < 4; t++) begin
      pr4_bits[g][t] = pattern_end_bits[t];
      zero_run[g][t] = 0;
    end
    drive_mode[g] = MODE_CLEAN;

    for (int t = 0; t < 4; t++) begin
      group_read_running(g, ITEM_HISTORY + 4 * int'((start / SEGMENT) % 256) + t, value);
      trial_entry[t] = value[23:0];
    end
  endtask

  function automatic bit trial_matches(input int threshold_index);
    for (int t = 0; t < 4; t++) begin
      if (trial_entry[t] !== calibrated[threshold_index][t]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string trial_text();
    return $sformatf("segment entries %h %h %h %h, threshold 15 gives %h %h %h %h, 16 gives %h %h %h %h",
                     trial_entry[0], trial_entry[1], trial_entry[2], trial_entry[3],
                     calibrated[0][0], calibrated[0][1], calibrated[0][2], calibrated[0][3],
                     calibrated[1][0], calibrated[1][1], calibrated[1][2], calibrated[1][3]);
  endfunction

  task automatic review_config_write(input int g);
    bit differ;
    int expected;

    make_pattern(g);

    // calibration, each threshold written long before the restart
    for (int c = 0; c < 2; c++) begin
      pattern_trial(g, 5'd15 + 5'(c), 5'd15 + 5'(c), 1'b0, 4);
      for (int t = 0; t < 4; t++) begin
        calibrated[c][t] = trial_entry[t];
      end
    end
    differ = 1'b0;
    for (int t = 0; t < 4; t++) begin
      differ |= calibrated[0][t] !== calibrated[1][t];
      if (calibrated[0][t][0] || calibrated[1][t][0]) begin
        fail($sformatf("R7: segment entry of track %0d marked partial", t));
      end
    end
    $display("R7: %s", trial_text());
    if (!differ) begin
      fail("R7: the pattern gives the same history for thresholds 15 and 16, so the check cannot run");
      return;
    end

    // writes after the command take effect at the next restart
    for (int gap = 0; gap < 5; gap++) begin
      expected = gap % 2;
      pattern_trial(g, 5'd15 + 5'(expected), 5'd16 - 5'(expected), 1'b1, gap);
      if (!trial_matches(expected)) begin
        fail($sformatf("R7: DETECT_CFG written %0d ring_clk cycles after the restart command changed this restart, %s",
                       7 + gap, trial_text()));
      end
    end

    // writes before the command take effect at this restart
    for (int gap = 0; gap < 2; gap++) begin
      expected = 1 - gap % 2;
      pattern_trial(g, 5'd16 - 5'(expected), 5'd15 + 5'(expected), 1'b0, gap);
      if (!trial_matches(expected)) begin
        fail($sformatf("R7: DETECT_CFG written %0d ring_clk cycles before the restart command was not used, %s",
                       7 + gap, trial_text()));
      end
    end
  endtask

  task automatic run_review();
    logic [31:0] written_base [GROUPS];
    logic [31:0] written;
    int     gap_start;
    int     gap_end;
    int     position;
    int     run;
    int     least;

    watchdog_us = 600.0;
    settle_access("power-up");

    // R1: runs of unequal length across a segment end and a group boundary
    restart_case("review_r1", 1'b0);
    if (case_records != 1) begin
      fail($sformatf("review_r1 case expects %0d records, the finding needs exactly one", case_records));
    end
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 100.0, 1.0);
    compare_records(0, case_records, "R1");

    // Runs under the minimum length, close gap 0, both entries of the slots
    restart_case("rules", 1'b0);
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_WRITTEN, written_base[g]);
    end
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    compare_records(0, case_records, "rules");
    expect_counters(case_records, "rules");
    expect_no_drops("rules");
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_WRITTEN, written);
      if (written - written_base[g] !== meta[20 + g]) begin
        fail($sformatf("rules: group %0d wrote %0d FIFO words during the case, expected %0d", g,
                       written - written_base[g], meta[20 + g]));
      end
    end

    // R4: dense events on one group, then valid low on every group
    restart_case("dense", 1'b0);
    gap_start = -1;
    gap_end   = -1;
    position  = 0;
    run       = 0;
    for (int i = 0; i < case_cycles && gap_end < 0; i++) begin
      if (stream_mem[i][24]) begin
        if (run >= 100) begin
          gap_end = i;
        end
        position++;
        run = 0;
      end else begin
        if (run == 0) begin
          gap_start = position;
        end
        run++;
      end
    end
    stream_vectors(0);
    if (gap_end < 0) begin
      fail("R4: dense case has no stretch with valid low");
    end else begin
      wait_driven(0, gap_end);
      least = closed_before(gap_start, int'(meta[3][7:0]));
      $display("R4: %0d records out when valid rises again, %0d regions ended before it fell", got_count, least);
      if (got_count < least) begin
        fail($sformatf("R4: only %0d records out after valid stopped, %0d regions had ended", got_count, least));
      end
    end
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    compare_records(0, case_records, "R4");
    expect_counters(case_records, "R4");
    expect_no_drops("R4");

    // S6: group 0 leads the others by the largest position difference that
    // the event FIFOs absorb, pauses, and then trails them by as much
    review_lag();

    // R2 and R12: restarts with rec_ready low on clean samples give no record
    restart_all("R2");
    least = got_count;
    ready_mode = READY_LOW;
    take_bases(4'b1111);
    stream_clean(100, 0);
    for (int g = 0; g < GROUPS; g++) begin
      restart_stop(g, "R2, rec_ready low");
      group_edges(g, 30);
      restart_start(g);
      group_edges(g, 120);
      hold_buses();
      restart_finish("R2, rec_ready low");
      take_bases(4'b1111);
      release_buses();
    end
    repeat (200) @(posedge grp_clk[0]);
    ready_mode = READY_HIGH;
    repeat (400) @(posedge core_clk);
    expect_reg(REG_RECORD_COUNT, 32'(least), "R12, restarts on clean samples");

    // R5 and R7 on clean samples with the default configuration
    for (int g = 0; g < GROUPS; g++) begin
      review_first_read(g);
    end
    review_config_write(2);
    stream_idle();
    review_run_rules(1);
  endtask

  // ----------------------------------------------------------------------------
  // Position difference between groups
  // ----------------------------------------------------------------------------

  function automatic longint case_position(input int g);
    return bus_count[g] - base_index[g];
  endfunction

  // The lead is measured when group 0 pauses and the trail when group 1 has
  // driven its last sample. Both include the drift of the bench's unequal
  // group clock periods.
  task automatic review_lag();
    longint last;
    longint lead;
    longint trail;

    restart_case("lag", 1'b0);
    last = 0;
    for (int i = 0; i < case_cycles; i++) begin
      last += stream_mem[STREAM_DEPTH + i][24];
    end
    stream_vectors(0);
    while (drive_index[0] < 2 || samp_valid[0]) begin
      group_edges(0, 1);
    end
    lead = 0;
    for (int h = 1; h < GROUPS; h++) begin
      lead = (case_position(0) - case_position(h) > lead) ? case_position(0) - case_position(h) : lead;
    end
    while (case_position(1) < last) begin
      group_edges(1, 1);
    end
    trail = case_position(1) - case_position(0);
    $display("S6: group 0 led the others by up to %0d positions and trailed group 1 by %0d", lead, trail);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 200.0, 1.0);
    compare_records(0, case_records, "S6");
    expect_counters(case_records, "S6");
    expect_no_drops("S6");
    check_history(1000, "S6");
  endtask

  // ----------------------------------------------------------------------------
  // Run detector rules
  // ----------------------------------------------------------------------------

  task automatic records_of_group(input int g, input int first, output int count, output int last);
    count = 0;
    last  = -1;
    for (int i = first; i < got_count; i++) begin
      if (got_records[i][44 + 4 * g +: 4] != 4'h0) begin
        count++;
        last = i;
      end
    end
  endtask

  // The fill after a restart and a run cut by a stop, on group g alone in
  // the merge. The bus positions of the groups drift
  // apart on their own clocks, and with every group running the regions
  // would close only as the slowest group catches up.
  task automatic review_run_rules(input int g);
    logic [31:0] value;
    longint      first;
    longint      burst_start;
    int          seen;
    int          count;
    int          last;
    int          segment;
    logic [31:0] earlier_entry;

    restart_all("run rules");
    command(~(4'b0001 << g), 4'b0000);
    wait_groups(4'b0001 << g, ~(4'b0001 << g), "run rules");
    take_bases(4'b0001 << g);
    stream_clean(100, 0);
    group_edges(g, 100);

    // no sample is flagged in the first 2N + 5 steps after the restart, so
    // the first flagged sample is the one taken N steps after it
    restart_stop(g, "fill");
    noise[g]     = 10;
    zero_bits[g] = 400;
    group_edges(g, 20);
    restart_start(g);
    group_edges(g, 120);
    hold_buses();
    group_read_running(g, ITEM_PROCESSED, value);
    first = bus_count[g] - longint'(value - stop_processed[g]);
    restart_pending[g] = 1'b0;
    release_buses();
    while (zero_bits[g] > 0) begin
      group_edges(g, 1);
    end
    noise[g] = 0;
    seen = got_count;
    group_edges(g, 300);
    wait_records(seen + 1, 50.0, 1.0);
    records_of_group(g, seen, count, last);
    if (count != 1 || longint'(got_records[last][23:0]) != first + survivor_depth) begin
      fail($sformatf("fill: %0d records of group %0d, last %s, first sample taken at %0d, survivor depth %0d",
                     count, g, record_text(got_records[last]), first, survivor_depth));
    end

    // a run open at a stop is written as a truncated piece
    seen = got_count;
    burst_start = bus_count[g];
    noise[g]     = 10;
    zero_bits[g] = 100000;
    group_edges(g, 150);
    command(4'b0001 << g, 4'b0000);
    wait_groups(4'b0000, 4'b0001 << g, "run cut by a stop");
    zero_bits[g] = 0;
    noise[g]     = 0;
    command(4'b0000, 4'b0001 << g);
    wait_groups(4'b0001 << g, 4'b0000, "run cut by a stop");
    group_edges(g, 300);
    wait_records(seen + 1, 50.0, 1.0);
    records_of_group(g, seen, count, last);
    if (count != 1 || got_records[last][60] !== 1'b1 || longint'(got_records[last][23:0]) < burst_start - 8) begin
      fail($sformatf("run cut by a stop: %0d records of group %0d, last %s, noise from %0d", count, g,
                     (last >= 0) ? record_text(got_records[last]) : "none", burst_start));
    end

    // a stop writes its open segment as partial
    while (bus_count[g] % 256 != 32) begin
      group_edges(g, 1);
    end
    segment = int'(bus_count[g] / 256);
    group_read_running(g, ITEM_HISTORY + 4 * (segment % 256), earlier_entry);
    command(4'b0001 << g, 4'b0000);
    wait_groups(4'b0000, 4'b0001 << g, "partial segment at a stop");
    group_edges(g, 300);
    command(4'b0000, 4'b0001 << g);
    wait_groups(4'b0001 << g, 4'b0000, "partial segment at a stop");
    for (int t = 0; t < 4; t++) begin
      group_read_running(g, ITEM_HISTORY + 4 * (segment % 256) + t, value);
      if (value[31:24] !== 8'(segment >> 8) || value[0] !== 1'b1 || t == 0 && value === earlier_entry) begin
        fail($sformatf("partial segment at a stop: history of segment %0d track %0d is %h, before the stop %h",
                       segment, t, value, earlier_entry));
      end
    end

    command(4'b0000, ~(4'b0001 << g));
    wait_groups(4'b1111, 4'b0000, "run rules");
    stream_idle();
  endtask

  // ----------------------------------------------------------------------------
  // Command order
  // ----------------------------------------------------------------------------

  // Samples that a group missed since its base, read with the buses held.
  task automatic missed_samples(input int g, output longint missed);
    logic [31:0] value;
    hold_buses();
    group_read_running(g, ITEM_PROCESSED, value);
    missed = (bus_count[g] - base_index[g]) - longint'(value - base_processed[g]);
    take_bases(4'b1111);
    release_buses();
  endtask

  task automatic run_stop_order();
    logic [31:0] value;
    logic [31:0] reply;
    bit          stopped;
    longint      missed;

    watchdog_us = 300.0;
    settle_access("power-up");
    configure(DETECT_DEFAULT, CLOSE_DEFAULT, DROPOUT_DEFAULT, SCRATCH_DEFAULT, 1'b0);
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, "start");
    take_bases(4'b1111);
    stream_clean(100, 0);

    // start during stop: the group stops, then starts
    command(4'b0001, 4'b0000);
    command(4'b0000, 4'b0001);
    wait_groups(4'b0001, 4'b0000, "start during stop");
    repeat (40) @(posedge grp_clk[0]);
    missed_samples(0, missed);
    if (missed <= 0) begin
      fail($sformatf("start during stop: group 0 missed %0d samples, so it did not stop", missed));
    end

    // stop during start: the group starts, then stops
    command(4'b0010, 4'b0000);
    wait_groups(4'b0000, 4'b0010, "stop");
    hold_buses();
    release_buses();
    command(4'b0000, 4'b0010);
    command(4'b0010, 4'b0000);
    wait_groups(4'b0000, 4'b0010, "stop during start");
    hold_buses();
    command(4'b0000, 4'b0010);
    wait_groups(4'b0010, 4'b0000, "start after stop during start");
    group_read_running(1, ITEM_PROCESSED, value);
    if (value == base_processed[1]) begin
      fail("stop during start: group 1 took no sample, so it did not start");
    end
    take_bases(4'b1111);
    release_buses();

    // commands that meet a stop or a start in flight
    held_commands(2, 1'b1, 2, 1'b1, "start while the stop is in flight");
    held_commands(2, 1'b1, 3, 1'b0, "start and stop while the stop is in flight");
    held_commands(2, 1'b0, 2, 1'b0, "stop while the start is in flight");
    held_commands(2, 1'b0, 3, 1'b1, "stop and start while the start is in flight");
    take_bases(4'b1111);

    // both bits on a running group: stop, then start
    command(4'b0100, 4'b0100);
    repeat (100) @(posedge grp_clk[2]);
    wait_groups(4'b0100, 4'b0000, "both bits");
    missed_samples(2, missed);
    if (missed <= 0) begin
      fail("both bits: group 2 missed no sample, so it did not stop");
    end

    // both bits on a stopped group: the stop does not fit, the start does
    command(4'b1000, 4'b0000);
    wait_groups(4'b0000, 4'b1000, "stop");
    command(4'b1000, 4'b1000);
    wait_groups(4'b1000, 4'b0000, "both bits on a stopped group");
    take_bases(4'b1111);

    // start while running and stop while stopped are ignored
    command(4'b0000, 4'b0001);
    repeat (60) @(posedge grp_clk[0]);
    missed_samples(0, missed);
    if (missed != 0) begin
      fail($sformatf("start while running: group 0 missed %0d samples", missed));
    end
    command(4'b0001, 4'b0000);
    wait_groups(4'b0000, 4'b0001, "stop");
    command(4'b0001, 4'b0000);
    expect_reg(REG_STATUS, 32'h0000_001E, "stop while stopped");
    command(4'b0000, 4'b0001);
    wait_groups(4'b0001, 4'b0000, "start after stop while stopped");
    take_bases(4'b1111);

    // a stop waits for a group read in flight
    grp_hold[3] = 1'b1;
    repeat (4) @(posedge ring_clk);
    reg_write(REG_GROUP_READ, {18'h0, 2'd3, 1'b0, 11'(ITEM_STATUS)});
    expect_reg(REG_GROUP_STATUS, 32'h0000_0001, "group read with the group clock held");
    reg_read(REG_STATUS, value);
    if (value[11:8] !== 4'b1000) begin
      fail($sformatf("STATUS %h does not show the read of group 3 busy", value));
    end
    command(4'b1000, 4'b0000);
    reg_write(REG_GROUP_READ, {18'h0, 2'd3, 1'b0, 11'(ITEM_WRITTEN)});
    repeat (4) @(posedge ring_clk);
    grp_hold[3] = 1'b0;
    wait_groups(4'b0000, 4'b1000, "stop after a read in flight");
    expect_reg(REG_GROUP_STATUS, 32'h0000_0000, "read finished before the stop");
    reg_read(REG_GROUP_DATA, value);
    if (value[2:0] !== 3'b001) begin
      fail($sformatf("read in flight during a stop returned status item %h, expected running", value));
    end

    // a read of a stopped group is answered by the top, and a start follows it
    group_read(3, ITEM_PROCESSED, value, stopped);
    if (!stopped) begin
      fail("read of stopped group 3 not answered as stopped");
    end
    reg_write(REG_GROUP_READ, {18'h0, 2'd3, 1'b0, 11'(ITEM_POSITION)});
    command(4'b0000, 4'b1000);
    expect_reg(REG_GROUP_STATUS, 32'h0000_0002, "read just before a start");
    wait_groups(4'b1000, 4'b0000, "start after a read");

    // frames for other nodes, short and long frames
    ring_frame({16'h0000, 32'h0000_000F, 1'b1, REG_COMMAND, 8'h12}, 6, -1, reply);
    ring_frame({24'h000000, 32'h0000_000F, 1'b1, REG_COMMAND, NODE}, 5, -1, reply);
    ring_frame({16'h0000, 32'h0000_0000, 1'b0, REG_ID, 8'h12}, 6, -1, reply);
    ring_frame({16'hA55A, 32'h0000_0000, 1'b0, REG_ID, NODE}, 8, -1, reply);
    if (reply !== ID_VALUE) begin
      fail($sformatf("eight-byte read frame of ID gives %h", reply));
    end
    expect_reg(REG_STATUS, 32'h0000_000F, "frames not for this node");

    // registers
    reg_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_VALUE, "write to ID");
    reg_write(REG_CLOSE_CFG, 32'h0000_0021);
    expect_reg(REG_CLOSE_CFG, 32'h0000_0021, "read right after a write");
    reg_write(REG_DROPOUT_CFG, 32'h0004_0100);
    reg_write(REG_SCRATCH_CFG, 32'h0001_0800);
    reg_write(REG_DETECT_CFG, 32'h0000_030A);
    expect_reg(REG_DROPOUT_CFG, 32'h0004_0100, "configuration read back");
    expect_reg(REG_SCRATCH_CFG, 32'h0001_0800, "configuration read back");
    expect_reg(REG_DETECT_CFG, 32'h0000_030A, "configuration read back");
    reg_write(7'h07, 32'hFFFF_FFFF);
    expect_reg(7'h07, 32'h0, "unlisted register");
    expect_reg(7'h0B, 32'h0, "unlisted register");
    expect_reg(7'h12, 32'h0, "unlisted register");
    expect_reg(7'h7F, 32'h0, "unlisted register");

    // reserved group addresses, one address bit at a time
    for (int g = 0; g < GROUPS; g++) begin
      for (int item = 5; item < 'h400; item = (item < 8) ? item + 1 : 2 * item) begin
        group_read_running(g, item, value);
        if (value !== 32'h0) begin
          fail($sformatf("group %0d reserved address %h reads %h", g, item, value));
        end
      end
    end

    repeat (200) @(posedge grp_clk[0]);
    stream_idle();
    expect_reg(REG_RECORD_COUNT, 32'h0, "clean samples through every command");

    // idle markers, each group alone in the merge
    for (int g = 0; g < GROUPS; g++) begin
      command(~(4'b0001 << g), 4'b0000);
      wait_groups(4'b0001 << g, ~(4'b0001 << g), "idle markers");
      idle_gaps(g, 31, 32, 2, 2);
      idle_gaps(g, 40, 3, 3, 4);
      command(4'b0000, ~(4'b0001 << g));
      wait_groups(4'b1111, 4'b0000, "idle markers");
    end
    scan_mode_clocks();
  endtask

  // Gives group g stop and start commands in turn, the first as asked, while
  // its clock is held, so that each meets the sequence of the one before in
  // flight. Once the clock runs, the group must end in the state of the last
  // command.
  task automatic held_commands(input int g, input bit stop_first, input int count, input bit running,
                               input string what);
    logic [31:0] value;
    grp_hold[g] = 1'b1;
    repeat (2) @(posedge ring_clk);
    for (int i = 0; i < count; i++) begin
      if (stop_first ^ i[0]) begin
        command(4'b0001 << g, 4'b0000);
      end else begin
        command(4'b0000, 4'b0001 << g);
      end
    end
    reg_read(REG_STATUS, value);
    if (value[g] || value[4 + g]) begin
      fail($sformatf("%s: STATUS %h while the group clock is held", what, value));
    end
    grp_hold[g] = 1'b0;
    group_edges(g, 400);
    reg_read(REG_STATUS, value);
    if (value[g] !== running || value[4 + g] !== !running) begin
      fail($sformatf("%s: STATUS %h, group %0d expected %s", what, value, g, running ? "running" : "stopped"));
    end
  endtask

  // Group g takes clean samples, one after every gap of idle cycles, then
  // idles until it has written its idle marker. 32 steps give exactly one
  // periodic marker, once the steps after a restart have passed in which
  // none is written, and every gap of 32 or more idle cycles an idle marker.
  // The other groups are stopped, because the bus positions drift apart on
  // their own clocks, and the merge would hold the leading group's words
  // back until its markers replace each other.
  task automatic idle_gaps(input int g, input int gap, input int samples, input int least, input int most);
    logic [31:0] first_count;
    logic [31:0] value;
    int          written;

    valid_percent[g] = 100;
    noise[g]         = 0;
    drive_mode[g]    = MODE_CLEAN;
    group_edges(g, 100);
    drive_mode[g] = MODE_IDLE;
    group_edges(g, 60);
    group_read_running(g, ITEM_WRITTEN, first_count);
    for (int i = 0; i < samples * (gap + 1); i++) begin
      stream_mem[g * STREAM_DEPTH + i] = (i % (gap + 1) == 0) ? {1'b1, clean_word(g)} : 25'h0;
    end
    drive_index[g]  = 0;
    drive_length[g] = samples * (gap + 1);
    drive_mode[g]   = MODE_VECTOR;
    wait_vectors_done();
    group_edges(g, 60);
    group_read_running(g, ITEM_WRITTEN, value);
    written = int'(value - first_count);
    if (written < least || written > most) begin
      fail($sformatf("group %0d wrote %0d words for %0d samples with gaps of %0d cycles, expected %0d to %0d",
                     g, written, samples, gap, least, most));
    end
    drive_mode[g] = MODE_IDLE;
  endtask

  // In scan mode every domain runs on scan_clk and rst_n acts directly, so
  // a frame right after the release is served, and none while scan_clk is
  // held although ring_clk runs.
  task automatic scan_mode_clocks();
    logic [31:0] value;
    bit          seen;

    scan_mode = 1'b1;
    rst_n = 1'b0;
    forget_state();
    #100;
    @(negedge ring_clk);
    rst_n = 1'b1;
    release_ring = ring_cycle;
    raw_frame({32'h0, 1'b0, REG_ID, NODE}, release_ring + 1, 1'b1);
    repeat (2) @(negedge ring_clk);
    value = {reply_byte[5], reply_byte[4], reply_byte[3], reply_byte[2]};
    if (value !== ID_VALUE) begin
      fail($sformatf("scan mode: ID read from the first ring edge after the release gives %h", value));
    end
    expect_reg(REG_STATUS, 32'h0000_00F0, "scan mode");

    scan_hold = 1'b1;
    checks_on = 1'b0;
    seen = 1'b0;
    fork
      raw_frame({32'h0, 1'b0, REG_ID, NODE}, ring_cycle + 2);
      repeat (10) begin
        @(negedge ring_clk);
        seen |= ring_out_frame !== 1'b0;
      end
    join
    if (seen) begin
      fail("scan mode: the ring passed a frame while scan_clk was held");
    end
    scan_hold = 1'b0;
    repeat (2) @(posedge ring_clk);
    checks_on = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "scan mode, scan_clk running again");

    // With scan_en low the FIFO read side also runs on scan_clk, so a
    // running group keeps writing past the 16 words that the FIFO holds, at
    // least its periodic markers. Each partition has its own read side
    // delay line, so every group is checked.
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, "scan mode, groups started");
    stream_clean(100, 0);
    repeat (800) @(posedge scan_clk);
    hold_buses();
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_WRITTEN, value);
      if (value < 32'd32) begin
        fail($sformatf("scan mode: group %0d wrote %0d FIFO words in 800 scan_clk cycles", g, value));
      end
      $display("scan mode: group %0d wrote %0d FIFO words in 800 scan_clk cycles", g, value);
    end
    release_buses();
    stream_idle();

    scan_mode = 1'b0;
    reset_pulse(100.0);
    settle_access("after scan mode");
  endtask

  // ----------------------------------------------------------------------------
  // Frame across the ring release
  // ----------------------------------------------------------------------------

  // A frame whose strobe rose while the ring domain was in reset is not this
  // node's, whatever its later bytes hold. This one carries a CLOSE_CFG
  // write from its fourth byte on, the first that the node registers.
  task automatic run_ring_release();
    watchdog_us = 50.0;
    settle_access("power-up");
    rst_n = 1'b0;
    forget_state();
    #100;
    @(negedge ring_clk);
    rst_n = 1'b1;
    release_ring = ring_cycle;
    for (int i = 0; i < 12; i++) begin
      ring_in_frame = 1'b1;
      ring_in       = (i == 3) ? NODE : (i == 4) ? {1'b1, REG_CLOSE_CFG} : (i == 5) ? 8'h33 : 8'h00;
      @(negedge ring_clk);
    end
    ring_in_frame  = 1'b0;
    ring_in        = '0;
    ring_last_byte = ring_cycle;
    expect_reg(REG_CLOSE_CFG, CLOSE_DEFAULT, "frame from ring edge 1 after the release, write in bytes 3 to 8");
  endtask

  // ----------------------------------------------------------------------------
  // Idle markers of equal keys
  // ----------------------------------------------------------------------------

  // The last region of the case closes only on the idle markers that every
  // group writes after the last line, and all of them carry one key.
  task automatic run_idle_end();
    settle_access("power-up");
    restart_case("idle_end", 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 50.0, 1.0);
    compare_records(0, case_records, "idle markers of equal keys");
    expect_counters(case_records, "idle markers of equal keys");
  endtask

  // ----------------------------------------------------------------------------
  // Intake head buffer and held slots
  // ----------------------------------------------------------------------------

  // Group 2 leads the others, so its intake head buffer stays full, and
  // each of its events is a record of its own. Later it fills its FIFO
  // while the others wait, and its idle marker leaves with two events still
  // in the slots. That marker's watermark alone releases the last regions
  // of group 1, and two regions stay open because the merge then waits on
  // group 2.
  task automatic run_intake();
    watchdog_us = 100.0;
    settle_access("power-up");
    restart_case("intake", 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 30.0, 1.0);
    compare_records(0, case_records, "group 2 ahead");
    expect_counters(case_records, "group 2 ahead");
    expect_no_drops("group 2 ahead");
  endtask

  // ----------------------------------------------------------------------------
  // Event FIFO filled and drained
  // ----------------------------------------------------------------------------

  // Group 0 leads the others by the case's lead and fills its FIFO while the
  // merge waits on them, then takes a sample every other line and goes on
  // writing while its FIFO drains. All group clocks get one period here, so
  // that the lead is the case's own and not the drift of the bench's
  // unequal periods.
  task automatic run_drain();
    logic [31:0] written_base [GROUPS];
    logic [31:0] value;
    logic [31:0] expected_words;
    longint      lead;
    longint      most;
    longint      least;
    longint      driven;
    longint      wanted;

    watchdog_us = 100.0;
    for (int g = 0; g < GROUPS; g++) begin
      grp_period_ps[g] = 7000;
    end
    settle_access("power-up");
    restart_case("drain", 1'b0);
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_WRITTEN, written_base[g]);
    end

    // stream and measure the lead
    stream_vectors(0);
    most = 0;
    while (drive_index[0] < drive_length[0]) begin
      group_edges(0, 1);
      least = case_position(0);
      for (int h = 1; h < GROUPS; h++) begin
        least = (case_position(h) < least) ? case_position(h) : least;
      end
      lead = case_position(0) - least;
      most = (lead > most) ? lead : most;
    end
    wanted = 0;
    while (wanted < case_cycles && !stream_mem[STREAM_DEPTH + wanted][24]) begin
      wanted++;
    end
    $display("drain: group 0 led the others by up to %0d positions", most);
    if (most != wanted) begin
      fail($sformatf("drain: group 0 led by up to %0d positions, the case sets %0d", most, wanted));
    end
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 50.0, 1.0);

    // records and counters
    compare_records(0, case_records, "drain");
    expect_counters(case_records, "drain");

    // dropped events, samples taken and words written
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      $display("drain: group %0d dropped %0d events", g, value);
      if (value !== 32'h0) begin
        fail($sformatf("drain: group %0d dropped %0d events", g, value));
      end

      driven = 0;
      for (int i = 0; i < case_cycles; i++) begin
        driven += stream_mem[g * STREAM_DEPTH + i][24];
      end
      group_read_running(g, ITEM_PROCESSED, value);
      if (longint'(value - base_processed[g]) != driven) begin
        fail($sformatf("drain: group %0d took %0d samples, %0d were driven", g,
                       value - base_processed[g], driven));
      end

      // The idle stretch of groups 1 to 3 at the start began when they
      // became ready, so its idle marker was written before the base count
      // was read. The model counts that marker from the first line.
      expected_words = meta[20 + g] - ((g == 0) ? 32'd0 : 32'd1);
      group_read_running(g, ITEM_WRITTEN, value);
      if (value - written_base[g] !== expected_words) begin
        fail($sformatf("drain: group %0d wrote %0d FIFO words during the case, expected %0d", g,
                       value - written_base[g], expected_words));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // All-track dropouts at one position
  // ----------------------------------------------------------------------------

  // Every group takes a sample on every line and every dropout covers the 16
  // tracks, so the intake gets four events of one key from each FIFO at
  // once. All group clocks get one period, so that the groups stay at one
  // position.
  task automatic run_burst16();
    logic [31:0] value;
    longint      driven;

    watchdog_us = 100.0;
    for (int g = 0; g < GROUPS; g++) begin
      grp_period_ps[g] = 7000;
    end
    settle_access("power-up");
    restart_case("burst16", 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 30.0, 1.0);

    // records and counters
    compare_records(0, case_records, "burst16");
    expect_counters(case_records, "burst16");
    expect_no_drops("burst16");

    // samples taken
    for (int g = 0; g < GROUPS; g++) begin
      driven = 0;
      for (int i = 0; i < case_cycles; i++) begin
        driven += stream_mem[g * STREAM_DEPTH + i][24];
      end
      group_read_running(g, ITEM_PROCESSED, value);
      if (longint'(value - base_processed[g]) != driven) begin
        fail($sformatf("burst16: group %0d took %0d samples, %0d were driven", g,
                       value - base_processed[g], driven));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Closes past retired slots
  // ----------------------------------------------------------------------------

  // Every cluster of the case merges three regions into its oldest, so the
  // close of that region skips their slots, while four later regions of the
  // cluster are open. A long run holds the first clusters, which then close
  // back to back, and the table goes once round.
  task automatic run_gaps();
    watchdog_us = 100.0;
    settle_access("power-up");
    restart_case("gaps", 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 30.0, 1.0);
    compare_records(0, case_records, "gaps");
    expect_counters(case_records, "gaps");
    expect_no_drops("gaps");
  endtask

  // ----------------------------------------------------------------------------
  // Merge held behind a waiting close
  // ----------------------------------------------------------------------------

  // rec_ready stays low while the case streams, so the first regions fill the
  // record path and the next close waits. The event of track 2, which joins
  // the regions of tracks 1 and 3, waits behind that close until rec_ready
  // rises. The close then changes the table under the waiting event, which
  // must still merge both regions into one record.
  task automatic run_merge_wait();
    watchdog_us = 100.0;
    settle_access("power-up");
    restart_case("merge_wait", 1'b0);
    ready_mode = READY_LOW;
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    #2000;
    if (rec_valid !== 1'b1 || got_count != 0) begin
      fail($sformatf("merge wait: rec_valid %b with %0d records taken while rec_ready is low",
                     rec_valid, got_count));
    end

    ready_mode = READY_HIGH;
    wait_records(case_records, 30.0, 1.0);
    compare_records(0, case_records, "merge wait");
    expect_counters(case_records, "merge wait");
    expect_no_drops("merge wait");
  endtask

  // ----------------------------------------------------------------------------
  // Position wrap
  // ----------------------------------------------------------------------------

  // The workload case from 5,888 samples below the 24-bit wrap. Every group
  // is held stopped while the buses count up to that position, and its
  // records and history are those of the case moved by the same offset. The
  // run takes about ten minutes, so it is started by hand (+test=wrap) and is
  // not one of the sign-off runs.
  localparam logic [23:0] WRAP_OFFSET = 24'hFF_E900;

  task automatic run_wrap();
    logic [15:0] segment;

    watchdog_us = 200000.0;
    settle_access("power-up");
    load_case("workload");
    for (int i = 0; i < case_records; i++) begin
      expect_records[i][23:0] = expect_records[i][23:0] + WRAP_OFFSET;
    end
    for (int i = 0; i < case_history; i++) begin
      segment = {expect_history[i][31:24], expect_history[i][41:34]} + 16'(WRAP_OFFSET >> 8);
      expect_history[i][41:34] = segment[7:0];
      expect_history[i][31:24] = segment[15:8];
    end

    // forward to the offset with every group stopped and core_clk slowed
    core_period_ps = 1000000;
    for (int g = 0; g < GROUPS; g++) begin
      drive_index[g]  = 0;
      drive_length[g] = int'(WRAP_OFFSET);
      drive_mode[g]   = MODE_FORWARD;
    end
    wait_vectors_done();
    stream_idle();
    core_period_ps = 7000;
    #1200;
    for (int g = 0; g < GROUPS; g++) begin
      if (bus_count[g] != longint'(WRAP_OFFSET)) begin
        fail($sformatf("wrap: group %0d bus at %0d after the forward", g, bus_count[g]));
      end
    end

    setup_case(1'b1);
    take_bases(4'b1111);
    stream_workload(1'b0, 0, "wrap");
    wait_records(case_records, 400.0, 1.0);
    restart_finish("wrap");
    compare_records(0, case_records, "wrap");
    expect_counters(case_records, "wrap");
    check_log(case_records, 1000, "wrap");
    check_history(1000, "wrap");
    expect_no_drops("wrap");
  endtask
