// ----------------------------------------------------------------------------
// mds_tb_measure.svh  Throughput windows and stop and restart latencies
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------------

  int  stop_worst = -1;
  int  restart_worst = -1;
  int  stop_bound = 24;
  int  restart_bound = 32;

  task automatic note_stop(input int g, input int cycles, input string what);
    $display("%s: group %0d stop latency %0d core_clk cycles", what, g, cycles);
    if (cycles > stop_worst) begin
      stop_worst = cycles;
    end
    if (cycles > stop_bound) begin
      fail($sformatf("%s: group %0d stopped %0d core_clk cycles after the command, bound %0d",
                     what, g, cycles, stop_bound));
    end
    if (cycles < 1) begin
      fail($sformatf("%s: group %0d took its last sample %0d core_clk cycles after the command",
                     what, g, cycles));
    end
  endtask

  task automatic note_restart(input int g, input int cycles, input string what);
    $display("%s: group %0d restart latency %0d grp_clk cycles", what, g, cycles);
    if (cycles > restart_worst) begin
      restart_worst = cycles;
    end
    if (cycles > restart_bound) begin
      fail($sformatf("%s: group %0d took its first sample %0d grp_clk cycles after the command, bound %0d",
                     what, g, cycles, restart_bound));
    end
    if (cycles < 1) begin
      fail($sformatf("%s: group %0d took a sample %0d grp_clk cycles after the command",
                     what, g, cycles));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sample accounting
  // ----------------------------------------------------------------------------

  // Every group keeps a base: the processed count read while its bus was held,
  // and the bus index of the next valid sample. Samples from the base on are
  // taken as long as the group runs.
  logic [31:0] base_processed [GROUPS];
  longint      base_index [GROUPS];
  logic [31:0] stop_processed [GROUPS];
  longint      restart_edge_grp [GROUPS];
  bit          restart_pending [GROUPS] = '{0, 0, 0, 0};

  // Reads every group's counter with all buses held, so each value is exact.
  task automatic take_bases(input logic [3:0] running);
    logic [31:0] value;
    bit          held;
    held = drive_hold;
    if (!held) begin
      hold_buses();
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (running[g]) begin
        group_read_running(g, ITEM_PROCESSED, value);
        base_processed[g] = value;
        base_index[g]     = bus_count[g];
      end
    end
    if (!held) begin
      release_buses();
    end
  endtask

  function automatic longint last_taken(input int g, input logic [31:0] processed);
    return base_index[g] + longint'(processed - base_processed[g]) - 1;
  endfunction

  function automatic int core_cycles_after(input longint from_ps, input longint to_ps);
    return int'($ceil(real'(to_ps - from_ps) / real'(core_period_ps)));
  endfunction

  // Stop latency: the bus runs across the stop command and is held from the
  // restart until the counter has been read, so the counter holds exactly the
  // samples taken before the stop.
  task automatic measure_stop(input int g, input string what);
    longint      command_ps;
    longint      last;
    logic [31:0] value;

    command(4'b0001 << g, 4'b0000);
    command_ps = edge_ps;
    wait_groups(4'b0000, 4'b0001 << g, what);
    hold_buses();
    command(4'b0000, 4'b0001 << g);
    wait_groups(4'b0001 << g, 4'b0000, what);
    group_read_running(g, ITEM_PROCESSED, value);
    last = last_taken(g, value);
    if (last < base_index[g] || last >= bus_count[g]) begin
      fail($sformatf("%s: group %0d processed count %0d does not fit the %0d samples driven",
                     what, g, value, bus_count[g] - base_index[g]));
    end else begin
      note_stop(g, core_cycles_after(command_ps, valid_edge_ps[g][last % VALID_DEPTH] + grp_period_ps[g]), what);
    end
    take_bases(4'b0001 << g);
    release_buses();
  endtask

  // Restart, first half: the stop is given with the buses held, so the group
  // has taken every sample before the hold and none after.
  task automatic restart_stop(input int g, input string what);
    hold_buses();
    command(4'b0001 << g, 4'b0000);
    wait_groups(4'b0000, 4'b0001 << g, what);
    stop_processed[g] = base_processed[g] + 32'(bus_count[g] - base_index[g]);
    release_buses();
  endtask

  task automatic restart_start(input int g);
    command(4'b0000, 4'b0001 << g);
    restart_edge_grp[g] = edge_grp[g];
    restart_pending[g]  = 1'b1;
  endtask

  // Restart, last half: with the buses held, the processed count gives the
  // first sample taken after the start command.
  task automatic restart_finish(input string what);
    logic [31:0] value;
    longint      first;
    for (int g = 0; g < GROUPS; g++) begin
      if (restart_pending[g]) begin
        group_read_running(g, ITEM_PROCESSED, value);
        first = bus_count[g] - longint'(value - stop_processed[g]);
        if (first < 0 || first >= bus_count[g]) begin
          fail($sformatf("%s: group %0d processed count %0d does not fit the samples driven", what, g, value));
        end else begin
          note_restart(g, int'(valid_edge_cycle[g][first % VALID_DEPTH] - restart_edge_grp[g]) + 1, what);
        end
        restart_pending[g] = 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Throughput windows
  // ----------------------------------------------------------------------------

  // A window is opened and closed by processed-count reads. Each read holds
  // every bus for 30 cycles from its command on, longer than the read takes
  // to reach the group, so the count read is exactly the samples driven
  // before the hold. The window's samples are all valid samples between the
  // two holds.
  localparam int WINDOW_HOLD = 30;

  longint      window_bus [GROUPS];
  longint      window_invalid [GROUPS];
  logic [31:0] window_processed [GROUPS];
  bit          window_open [GROUPS] = '{0, 0, 0, 0};

  task automatic held_read(input int g, output logic [31:0] value, output bit stopped);
    pause_on_write = WINDOW_HOLD;
    group_read(g, ITEM_PROCESSED, value, stopped);
  endtask

  task automatic open_window(input int g);
    logic [31:0] value;
    bit          stopped;
    held_read(g, value, stopped);
    if (stopped) begin
      fail($sformatf("group %0d not running when its window opened", g));
      return;
    end
    window_bus[g]       = read_edge_bus[g];
    window_invalid[g]   = read_edge_invalid[g];
    window_processed[g] = value;
    window_open[g]      = 1'b1;
  endtask

  // Returns the samples taken and the valid samples driven in the window, and
  // the cycles without a sample besides the hold. The window goes on from
  // this read.
  task automatic close_window(input int g, output longint samples, output longint driven,
                              output longint idle);
    logic [31:0] value;
    bit          stopped;

    samples = 0;
    driven  = 0;
    idle    = 0;
    if (!window_open[g]) begin
      fail($sformatf("group %0d window closed without being opened", g));
      return;
    end
    held_read(g, value, stopped);
    if (stopped) begin
      fail($sformatf("group %0d not running when its window closed", g));
      window_open[g] = 1'b0;
      return;
    end
    samples = longint'(value - window_processed[g]);
    driven  = read_edge_bus[g] - window_bus[g];
    idle    = read_edge_invalid[g] - window_invalid[g] - WINDOW_HOLD;

    window_bus[g]       = read_edge_bus[g];
    window_invalid[g]   = read_edge_invalid[g];
    window_processed[g] = value;
  endtask

  // Checks that a group running through a window lost no sample.
  task automatic close_loss_window(input int g, input string what);
    longint samples;
    longint driven;
    longint idle;
    close_window(g, samples, driven, idle);
    if (driven > 0) begin
      $display("%s: group %0d took %0d of %0d samples driven, %0d more cycles without a sample",
               what, g, samples, driven, idle);
      if (samples != driven) begin
        fail($sformatf("%s: group %0d took %0d samples where %0d were driven", what, g, samples, driven));
      end
    end
  endtask
