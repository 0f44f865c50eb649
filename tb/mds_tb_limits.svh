// ----------------------------------------------------------------------------
// mds_tb_limits.svh  Runs at the FIFO, intake and reset limits
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Weak trains
  // ----------------------------------------------------------------------------

  // Every group gets a weak run on its four tracks in every TRAIN_PERIOD
  // positions, which opens one region. Groups 1 and 3 are half a period
  // behind groups 0 and 2, so neighbouring groups never join.
  localparam int TRAIN_PERIOD   = 64;
  localparam int TRAIN_WEAK     = 8;
  localparam int DROPOUT_WEAK   = 42;
  localparam int DROPOUT_DELAY  = 2500;
  localparam int DROPOUT_WINDOW = 3000;
  localparam int FILL_LIMIT     = 9000;
  localparam int MARKER_STEPS   = 32;
  localparam int STOP_GROUP     = 1;
  localparam int DROPOUT_GROUP  = 3;

  // rec_ready rises this long after the first stop command, whatever the
  // firmware is waiting for, so a design that shows a group stopped only
  // once its stop marker is written cannot hold the run.
  localparam real READY_DELAY_NS = 6000.0;
  localparam real STOP_BOUND_NS  = 20000.0;

  bit  train_on = 1'b0;
  real ready_rise_ns = 0.0;

  task automatic weak_train(input int g);
    while (train_on) begin
      group_edges(g, 1);
      if (train_on && bus_count[g] % TRAIN_PERIOD == (g % 2) * TRAIN_PERIOD / 2) begin
        weak_bits[g] = TRAIN_WEAK;
      end
    end
  endtask

  task automatic start_trains();
    train_on = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      fork
        automatic int h = g;
        weak_train(h);
      join_none
    end
  endtask

  // ----------------------------------------------------------------------------
  // Full group FIFOs
  // ----------------------------------------------------------------------------

  // With rec_ready low the records and then the closes wait, the intake
  // stops and the group FIFOs fill. A FIFO is full when its written-word
  // count stands still over several marker intervals in which samples are
  // taken.
  task automatic fill_fifos(input string what);
    logic [31:0] first_count [GROUPS];
    logic [31:0] value;
    logic [3:0]  full;
    longint      start;

    // trains with rec_ready low
    ready_mode = READY_LOW;
    stream_clean(100, 0);
    start_trains();
    group_edges(0, 600);

    // written counts standing still
    start = bus_count[0];
    full  = '0;
    while (full != 4'b1111 && bus_count[0] - start < FILL_LIMIT) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_read_running(g, ITEM_WRITTEN, first_count[g]);
      end
      group_edges(0, 3 * MARKER_STEPS);
      for (int g = 0; g < GROUPS; g++) begin
        group_read_running(g, ITEM_WRITTEN, value);
        full[g] = (value == first_count[g]);
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      $display("%s: group %0d FIFO full %b at position %0d, %0d events dropped, %0d records out", what, g,
               full[g], bus_count[g], value, got_count);
    end
    if (full != 4'b1111) begin
      fail($sformatf("%s: group FIFOs full %b after %0d positions with rec_ready low", what, full,
                     bus_count[0]));
    end
  endtask

  task automatic arm_ready_timer();
    ready_rise_ns = $realtime + READY_DELAY_NS;
    fork
      begin
        #(READY_DELAY_NS);
        ready_mode = READY_HIGH;
        $display("rec_ready rises at %0.1f ns", $realtime);
      end
    join_none
  endtask

  // Reads STATUS until the bit is set, at most until STOP_BOUND_NS after
  // rec_ready has risen.
  task automatic wait_status_bit(input int index, input string what, output bit seen);
    logic [31:0] status;
    int          polls;
    polls = 0;
    seen  = 1'b0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      seen = status[index];
    end while (!seen && $realtime < ready_rise_ns + STOP_BOUND_NS);
    $display("%s: STATUS %h after %0d reads, rec_ready %b", what, status, polls, ready_mode == READY_HIGH);
    if (!seen) begin
      fail($sformatf("%s: STATUS bit %0d not set %0.1f us after rec_ready rose, STATUS %h", what, index,
                     ($realtime - ready_rise_ns) / 1000.0, status));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Dropout after the stop
  // ----------------------------------------------------------------------------

  // A solid four-track dropout on group g, whose record must come out
  // within DROPOUT_WINDOW positions of group g.
  task automatic expect_dropout(input int g, input string what);
    longint      position;
    longint      start;
    logic [63:0] record;
    int          seen;
    int          found;

    seen     = got_count;
    position = bus_count[g];
    weak_bits[g] = DROPOUT_WEAK;
    found = -1;
    while (found < 0 && bus_count[g] - position < DROPOUT_WINDOW) begin
      group_edges(g, 1);
      for (int i = seen; i < got_count && found < 0; i++) begin
        record = got_records[i];
        start  = longint'(record[23:0]);
        if (record[44 + 4 * g +: 4] == 4'hF && start >= position - 16 && start <= position + 8) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no record of the dropout on group %0d at position %0d within %0d positions, %0d records out in all",
                     what, g, position, DROPOUT_WINDOW, got_count));
      return;
    end
    $display("%s: dropout at %0d gave record %0d %s, %0d positions later", what, position, found,
             record_text(got_records[found]), bus_count[g] - position);
    if (got_records[found][63:62] != 2'd1) begin
      fail($sformatf("%s: dropout record %s is not of class dropout", what, record_text(got_records[found])));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stop, start and stop with the FIFO full
  // ----------------------------------------------------------------------------

  // Group 1 is stopped, started and stopped again while its FIFO is full,
  // and is left stopped. Its last stop marker must take it out of the
  // merge, so the dropout on group 3 is closed and comes out.
  task automatic run_stop_full();
    int g;
    int h;
    bit seen;
    bit low [3];

    g = STOP_GROUP;
    h = DROPOUT_GROUP;
    watchdog_us = 200.0;
    settle_access("power-up");
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, "stop_full, start");
    fill_fifos("stop_full");

    // stop, start and stop
    arm_ready_timer();
    low[0] = (ready_mode == READY_LOW);
    command(4'b0001 << g, 4'b0000);
    wait_status_bit(4 + g, "stop_full, first stop", seen);
    low[1] = (ready_mode == READY_LOW);
    command(4'b0000, 4'b0001 << g);
    wait_status_bit(g, "stop_full, start", seen);
    low[2] = (ready_mode == READY_LOW);
    command(4'b0001 << g, 4'b0000);
    wait_status_bit(4 + g, "stop_full, second stop", seen);
    $display("stop_full: rec_ready low at the stop %0d, the start %0d and the second stop %0d",
             low[0], low[1], low[2]);

    // dropout on another group
    wait (ready_mode == READY_HIGH);
    train_on = 1'b0;
    group_edges(h, DROPOUT_DELAY);
    expect_dropout(h, "stop_full");
  endtask

  // ----------------------------------------------------------------------------
  // Group clock stopped after a stop with the FIFO full
  // ----------------------------------------------------------------------------

  // Group 1 is stopped with its FIFO full, and its clock is held low as soon
  // as STATUS shows it stopped. Its events must still drain and its stop
  // marker take it out of the merge, with its clock held.
  task automatic run_clock_stop_full();
    int     g;
    int     h;
    bit     seen;
    longint position;

    g = STOP_GROUP;
    h = DROPOUT_GROUP;
    watchdog_us = 200.0;
    settle_access("power-up");
    command(4'b0000, 4'b1111);
    wait_groups(4'b1111, 4'b0000, "clock_stop_full, start");
    fill_fifos("clock_stop_full");

    // stop, then the clock
    arm_ready_timer();
    command(4'b0001 << g, 4'b0000);
    wait_status_bit(4 + g, "clock_stop_full, stop", seen);
    if (!seen) begin
      finish_run();
    end
    grp_hold[g] = 1'b1;
    position = bus_count[h];
    $display("clock_stop_full: grp_clk%0d held low at %0.1f ns, group %0d at position %0d", g, $realtime, h,
             position);

    // dropout on another group
    wait (ready_mode == READY_HIGH);
    train_on = 1'b0;
    while (bus_count[h] - position < DROPOUT_DELAY) begin
      group_edges(h, 1);
    end
    expect_dropout(h, "clock_stop_full");
    if (grp_clk[g] !== 1'b0) begin
      fail($sformatf("clock_stop_full: grp_clk%0d not held low", g));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start right after rst_n
  // ----------------------------------------------------------------------------

  longint clock_start_edge = 0;
  real    clock_start_delay = 0.0;

  task automatic start_clocks();
    while (ring_cycle < clock_start_edge) begin
      @(posedge ring_clk);
    end
    #(clock_start_delay);
    for (int g = 0; g < GROUPS; g++) begin
      grp_hold[g] = 1'b0;
    end
  endtask

  // COMMAND 0xF0 is the first frame after rst_n, and every group must take
  // samples within the restart bound. With lead_ps >= 0 the group clocks
  // are held low through rst_n and start lead_ps before the ring edge that
  // registers byte 5, otherwise they run through rst_n, which rises phase_ns
  // after a group 0 edge.
  task automatic start_after_reset(input longint period_ps, input longint lead_ps, input real reset_ns,
                                   input real phase_ns, input string what);
    logic [31:0] status;
    longint      first;
    longint      command_ps;
    real         deadline;
    int          back;

    // clocks and buses
    stream_idle();
    if (lead_ps >= 0) begin
      for (int g = 0; g < GROUPS; g++) begin
        grp_hold[g] = 1'b1;
      end
      wait (grp_clk == 4'b0000);
    end
    set_group_periods(period_ps);
    ring_group_polls = 2 + int'((6 * period_ps + 279999) / 280000);
    stream_clean(100, 0);
    if (lead_ps < 0) begin
      group_edges(0, 3);
      @(posedge grp_clk[0]);
      #(phase_ns);
    end

    // reset and the first frame
    reset_pulse(reset_ns);
    first = release_ring + 4;
    if (lead_ps >= 0) begin
      back = int'((lead_ps + RING_PERIOD_PS - 1) / RING_PERIOD_PS);
      clock_start_edge  = first + 5 - back;
      clock_start_delay = real'(longint'(back) * RING_PERIOD_PS - lead_ps) / 1000.0;
      fork
        start_clocks();
      join_none
    end
    command_at(4'b0000, 4'b1111, first);
    command_ps = edge_ps;
    for (int g = 0; g < GROUPS; g++) begin
      stop_processed[g]   = '0;
      restart_edge_grp[g] = edge_grp[g];
      restart_pending[g]  = 1'b1;
    end

    // STATUS until the bound has passed on every group
    deadline = real'(command_ps) / 1000.0 + real'(restart_bound * period_ps) / 1000.0 + 2000.0;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[3:0] != 4'b1111 && $realtime < deadline);
    if (status[3:0] != 4'b1111) begin
      fail($sformatf("%s: STATUS %h %0d grp_clk cycles after the command, every group expected running", what,
                     status, int'((now_ps() - command_ps) / period_ps)));
      for (int g = 0; g < GROUPS; g++) begin
        restart_pending[g] = 1'b0;
      end
      return;
    end
    // first sample taken
    for (int g = 0; g < GROUPS; g++) begin
      group_edges(g, 4);
    end
    hold_buses();
    restart_finish(what);
    release_buses();
  endtask

  task automatic run_start_after_reset();
    watchdog_us = 300.0;
    settle_access("power-up");

    // clocks held through rst_n, started just ahead of the command
    start_after_reset(20000, 2000, 80.0, 0.0, "50 MHz started 2 ns ahead, rst_n 80 ns");
    start_after_reset(20000, 11000, 90.0, 0.0, "50 MHz started 11 ns ahead, rst_n 90 ns");
    start_after_reset(20000, 20000, 100.0, 0.0, "50 MHz started 20 ns ahead, rst_n 100 ns");
    start_after_reset(23256, 30000, 85.0, 0.0, "43 MHz started 30 ns ahead, rst_n 85 ns");
    start_after_reset(50000, 60000, 95.0, 0.0, "20 MHz started 60 ns ahead, rst_n 95 ns");
    start_after_reset(100000, 100000, 80.0, 0.0, "10 MHz started 100 ns ahead, rst_n 80 ns");

    // clocks at 4 MHz through rst_n
    start_after_reset(250000, -1, 80.0, 30.0, "4 MHz through rst_n 80 ns");
    start_after_reset(250000, -1, 90.0, 110.0, "4 MHz through rst_n 90 ns");
    start_after_reset(250000, -1, 100.0, 190.0, "4 MHz through rst_n 100 ns");

    $display("start after rst_n: first sample at most %0d grp_clk cycles after the command", restart_worst);
    set_group_periods(7000);
    ring_group_polls = 2;
  endtask

  // ----------------------------------------------------------------------------
  // Stall windows
  // ----------------------------------------------------------------------------

  // rec_ready is held low over each window of the case's lines, counted on
  // group 0's bus. The group named by the window must have its FIFO full
  // before the window ends, so its written-word count must stand still
  // from STALL_FIRST_READ to STALL_LAST_READ lines before the end.
  localparam int STALL_FIRST_READ = 600;
  localparam int STALL_LAST_READ  = 250;

  task automatic follow_stalls(input string what);
    logic [31:0] first;
    logic [31:0] last;
    int          g;

    for (int i = 0; i < case_stalls; i++) begin
      g = stall_group[i];
      wait_driven(0, stall_low[i]);
      ready_mode = READY_LOW;
      wait_driven(0, stall_high[i] - STALL_FIRST_READ);
      group_read_running(g, ITEM_WRITTEN, first);
      wait_driven(0, stall_high[i] - STALL_LAST_READ);
      group_read_running(g, ITEM_WRITTEN, last);
      wait_driven(0, stall_high[i]);
      ready_mode = READY_HIGH;
      $display("%s: rec_ready low from line %0d to %0d, group %0d wrote %0d words in its last %0d lines",
               what, stall_low[i], stall_high[i] - 1, g, last - first, STALL_FIRST_READ - STALL_LAST_READ);
      if (last != first) begin
        fail($sformatf("%s: the FIFO of group %0d is not full before line %0d", what, g, stall_high[i]));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Case runs
  // ----------------------------------------------------------------------------

  // Records, counters, samples taken and dropped events of a case streamed
  // whole with every group clock at 7.0 ns, so that the groups stay at one
  // position. rec_ready follows the case's stall windows.
  task automatic even_clock_case(input string name, input string what = "");
    logic [31:0] value;
    longint      driven;

    if (what == "") begin
      what = name;
    end
    for (int g = 0; g < GROUPS; g++) begin
      grp_period_ps[g] = 7000;
    end
    settle_access("power-up");
    restart_case(name, 1'b0);
    watchdog_us = $realtime / 1000.0 + 200.0 + real'(case_cycles) * 0.007;
    if (case_stalls > 0) begin
      fork
        follow_stalls(what);
      join_none
    end
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 60.0, 1.0);

    // records and counters
    compare_records(0, case_records, what);
    expect_counters(case_records, what);

    // dropped events and samples taken
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      $display("%s: group %0d dropped %0d events", what, g, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: group %0d dropped %0d events", what, g, value));
      end
      driven = 0;
      for (int i = 0; i < case_cycles; i++) begin
        driven += stream_mem[g * STREAM_DEPTH + i][24];
      end
      group_read_running(g, ITEM_PROCESSED, value);
      if (longint'(value - base_processed[g]) != driven) begin
        fail($sformatf("%s: group %0d took %0d samples, %0d were driven", what, g,
                       value - base_processed[g], driven));
      end
    end
  endtask

  // The dropout_train and intake_margin cases, one after the other, at one of
  // the bench's further sets of group clock phases
  task automatic run_train_phases();
    if (phase_set() < 0) begin
      fail($sformatf("train_phases needs +phases=0 to +phases=%0d", PHASE_SETS - 1));
      return;
    end
    even_clock_case("dropout_train", $sformatf("train_phases %0d, dropout_train", phase_set()));
    even_clock_case("intake_margin", $sformatf("train_phases %0d, intake_margin", phase_set()));
  endtask
