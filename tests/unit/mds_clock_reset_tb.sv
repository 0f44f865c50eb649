// ----------------------------------------------------------------------------
// mds_clock_reset_tb.sv  Clock, reset and stop sequencer unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_clock_reset_tb;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Group 3 runs at the lowest group frequency of the stop budget, 43 MHz
  localparam real CORE_HALF = 3.5;
  localparam real RING_HALF = 20.0;
  localparam real SCAN_HALF = 20.0;
  localparam real GROUP_HALF [4] = '{3.5, 4.1, 7.3, 11.6};

  logic       core_clk;
  logic       ring_clk;
  logic       scan_clk;
  logic [3:0] grp_clk;

  initial begin
    core_clk = 1'b0;
    #0.6;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #11.0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_clock
    initial begin
      grp_clk[g] = 1'b0;
      #(1.3 * g);
      forever #(GROUP_HALF[g]) grp_clk[g] = ~grp_clk[g];
    end
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic       scan_mode;
  logic       rst_n;
  logic       core_clk_root;
  logic       ring_clk_root;
  logic       ring_core_rst_n;
  logic [7:0] intake_rst_n;
  logic [3:0] head_rst_n;
  logic       correlator_rst_n;
  logic       index_rst_n;
  logic       merger_rst_n;
  logic       table_rst_n;
  logic       record_rst_n;
  logic       log_write_rst_n;
  logic       ring_node_rst_n;
  logic       log_read_rst_n;
  logic [3:0] command_stop;
  logic [3:0] command_start;
  logic [1:0] command_count;
  logic [1:0] command_seen;
  logic [3:0] cfg_freeze;
  logic [3:0] group_running;
  logic [3:0] group_stopped;
  logic [3:0] stop_req;
  logic [3:0] grp_reset_req;
  logic [3:0] stop_ack;
  logic [3:0] group_ready;

  mds_clock_reset dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rst_n            (rst_n),
    .core_clk_root    (core_clk_root),
    .ring_clk_root    (ring_clk_root),
    .ring_core_rst_n  (ring_core_rst_n),
    .intake_rst_n     (intake_rst_n),
    .head_rst_n       (head_rst_n),
    .correlator_rst_n (correlator_rst_n),
    .index_rst_n      (index_rst_n),
    .merger_rst_n     (merger_rst_n),
    .table_rst_n      (table_rst_n),
    .record_rst_n     (record_rst_n),
    .log_write_rst_n  (log_write_rst_n),
    .ring_node_rst_n  (ring_node_rst_n),
    .log_read_rst_n   (log_read_rst_n),
    .command_stop     (command_stop),
    .command_start    (command_start),
    .command_count    (command_count),
    .command_seen     (command_seen),
    .cfg_freeze       (cfg_freeze),
    .group_running    (group_running),
    .group_stopped    (group_stopped),
    .stop_req         (stop_req),
    .grp_reset_req    (grp_reset_req),
    .stop_ack         (stop_ack),
    .group_ready      (group_ready),
    .stop_done        (stop_ack)
  );

  logic [18:0] core_resets;
  logic [1:0] ring_resets;

  assign core_resets = {ring_core_rst_n, intake_rst_n, head_rst_n, correlator_rst_n, index_rst_n, merger_rst_n,
                        table_rst_n, record_rst_n, log_write_rst_n};
  assign ring_resets = {ring_node_rst_n, log_read_rst_n};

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
  // Group models
  // ----------------------------------------------------------------------------

  // Each model follows the partition's stop and restart steps: group_ready
  // falls on the synchronized stop_req, stop_ack rises three cycles later,
  // and a restart raises group_ready after the reset hold and capture.
  logic [7:0] resets_seen [4];
  logic [7:0] restarts    [4];

  for (genvar g = 0; g < 4; g++) begin : g_group_model
    logic [1:0] stop_sync;
    logic [1:0] reset_sync;
    logic       ack_q;
    logic       ready_q;
    logic       reset_seen_q;
    logic [7:0] resets_q;
    logic [7:0] restarts_q;
    int         count;

    always_ff @(posedge grp_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        stop_sync    <= 2'b00;
        reset_sync   <= 2'b00;
        ack_q        <= 1'b1;
        ready_q      <= 1'b0;
        reset_seen_q <= 1'b1;
        resets_q     <= '0;
        restarts_q   <= '0;
        count        <= 0;
      end else begin
        stop_sync  <= {stop_sync[0], stop_req[g]};
        reset_sync <= {reset_sync[0], grp_reset_req[g]};
        if (reset_sync[1]) begin
          reset_seen_q <= 1'b1;
        end
        if (stop_sync[1]) begin
          ready_q <= 1'b0;
          if (!ack_q) begin
            if (count == 2) begin
              ack_q <= 1'b1;
              count <= 0;
            end else begin
              count <= count + 1;
            end
          end
        end else if (!ready_q) begin
          if (count == 6) begin
            ready_q      <= 1'b1;
            ack_q        <= 1'b0;
            count        <= 0;
            restarts_q   <= restarts_q + 8'd1;
            if (reset_seen_q) begin
              resets_q <= resets_q + 8'd1;
            end
            reset_seen_q <= 1'b0;
          end else begin
            count <= count + 1;
          end
        end
      end
    end

    assign resets_seen[g] = resets_q;
    assign restarts[g]    = restarts_q;
    assign stop_ack[g]    = ack_q;
    assign group_ready[g] = ready_q;
  end

  // ----------------------------------------------------------------------------
  // State monitor
  // ----------------------------------------------------------------------------

  // Records for each group whether it was ever shown running, to check that
  // a held stop never lets the state pass through running
  logic [3:0] ever_running;

  always_ff @(posedge core_clk_root) begin
    ever_running <= ever_running | group_running;
  end

  // ----------------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------------

  task automatic command(input logic [3:0] stop, input logic [3:0] start);
    @(negedge core_clk);
    command_stop  = stop;
    command_start = start;
    command_count = command_count + 2'd1;
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  function automatic logic [1:0] levels(input logic [1:0] g);
    return {stop_req[g], grp_reset_req[g]};
  endfunction

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  int stopped_cycles;
  int release_edges;
  int ring_edges;

  initial begin
    passed        = 0;
    failed        = 0;
    scan_mode     = 1'b0;
    rst_n         = 1'b1;
    command_stop  = '0;
    command_start = '0;
    command_count = '0;
    ever_running  = '0;

    // Reset: every region cleared, then released domain by domain
    #1;
    rst_n = 1'b0;
    #80;
    check(core_resets == '0 && ring_resets == 2'b00, "regional resets low in reset");
    check(stop_req == 4'hF && grp_reset_req == 4'hF, "groups stopped and held in reset");
    @(negedge core_clk);
    rst_n = 1'b1;
    fork
      begin
        release_edges = 0;
        while (core_resets != '1) begin
          @(posedge core_clk);
          #0.1;
          release_edges++;
        end
        check(release_edges == 3, $sformatf("core regions released at the third core edge (%0d)", release_edges));
      end
      begin
        ring_edges = 0;
        while (ring_resets != 2'b11) begin
          @(posedge ring_clk);
          #0.1;
          ring_edges++;
        end
        check(ring_edges == 3, $sformatf("ring regions released at the third ring edge (%0d)", ring_edges));
      end
    join
    check(group_stopped == 4'hF && group_running == 4'h0, "all groups stopped after reset");
    check(stop_req == 4'hF && grp_reset_req == 4'hF && cfg_freeze == 4'h0, "levels after reset");

    // Start: both levels fall one core cycle after the command
    command(4'h0, 4'h1);
    check(levels(0) == 2'b00, "start acts in one core cycle");
    check(cfg_freeze == 4'h1, "configuration frozen from the start");
    check(group_running[0] == 1'b0 && group_stopped[0] == 1'b0, "starting is neither running nor stopped");
    check(command_seen == command_count, "command seen");
    wait (group_running[0]);
    #0.1;
    check(cfg_freeze == 4'h0, "freeze ends when group_ready is seen");
    check(stop_req == 4'hE, "other groups stay stopped");

    // Ignored commands
    command(4'h0, 4'h1);
    wait_core(10);
    check(group_running[0] && levels(0) == 2'b00 && cfg_freeze == 4'h0, "start while running ignored");
    command(4'h2, 4'h0);
    wait_core(10);
    check(levels(1) == 2'b11 && group_stopped[1], "stop while stopped ignored");

    // Stop: stop_req in one core cycle, grp_reset_req on stop_ack
    command(4'h1, 4'h0);
    check(levels(0) == 2'b10 && !group_running[0], "stop acts in one core cycle");
    wait (group_stopped[0]);
    #0.1;
    check(levels(0) == 2'b11 && stop_ack[0] && !group_ready[0], "stopped after stop_ack");

    // Start held while stopping, then carried out after the reset dwell
    command(4'h0, 4'h3);
    wait (group_running[0]);
    command(4'h1, 4'h0);
    check(levels(0) == 2'b10, "group 0 stopping");
    command(4'h0, 4'h1);
    check(cfg_freeze[0] == 1'b1, "freeze from a held start");
    check(levels(0) == 2'b10, "start held while stopping");
    wait (group_stopped[0]);
    stopped_cycles = 0;
    while (group_stopped[0]) begin
      @(posedge core_clk);
      #0.1;
      stopped_cycles++;
    end
    check(stopped_cycles == 4, $sformatf("grp_reset_req held 4 core cycles before a held start (%0d)", stopped_cycles));
    check(levels(0) == 2'b00 && cfg_freeze[0], "held start carried out");
    wait (group_running[0]);

    // Stop held while starting, carried out without passing through running
    wait (group_running[1]);
    command(4'h2, 4'h0);
    wait (group_stopped[1]);
    ever_running[1] = 1'b0;
    command(4'h0, 4'h2);
    wait_core(2);
    command(4'h2, 4'h0);
    check(levels(1) == 2'b00, "stop held while starting");
    wait (stop_req[1]);
    #0.1;
    check(!ever_running[1], "held stop never shows running");
    check(cfg_freeze[1] == 1'b0, "freeze ends with group_ready under a held stop");
    wait (group_stopped[1]);

    // Stop, start and stop again while stopping: ends stopped, restarting once
    wait (group_running[0]);
    command(4'h1, 4'h0);
    command(4'h0, 4'h1);
    command(4'h1, 4'h0);
    wait (group_stopped[0]);
    wait (stop_req[0] == 1'b0);
    wait (group_stopped[0]);
    wait_core(40);
    check(group_stopped[0] && levels(0) == 2'b11 && !cfg_freeze[0], "stop, start, stop ends stopped");
    command(4'h0, 4'h1);
    wait (group_running[0]);

    // Both bits while running: a stop followed by a start
    command(4'h1, 4'h1);
    check(levels(0) == 2'b10 && cfg_freeze[0], "stop first, start held");
    wait (group_stopped[0]);
    wait (group_running[0]);
    check(levels(0) == 2'b00, "restarted after stop");

    // Both bits while stopped: the stop is ignored
    command(4'h2, 4'h2);
    check(levels(1) == 2'b00, "start of a stopped group");
    wait (group_running[1]);

    // Both bits while starting: stop and start held in order
    command(4'h4, 4'h4);
    check(levels(2) == 2'b00, "group 2 starting");
    wait_core(1);
    command(4'h4, 4'h4);
    wait (stop_req[2]);
    #0.1;
    check(cfg_freeze[2], "start held behind the held stop");
    wait (group_stopped[2]);
    wait (group_running[2]);
    check(levels(2) == 2'b00, "group 2 restarted");

    // Every group stopped and restarted at once, slowest group at 43 MHz
    command(4'hF, 4'h0);
    wait (group_stopped == 4'hF);
    command(4'h0, 4'hF);
    wait (group_running == 4'hF);
    command(4'hF, 4'hF);
    wait (group_stopped != 4'h0);
    wait (group_running == 4'hF);
    wait_core(4);
    for (int g = 0; g < 4; g++) begin
      check(resets_seen[g] == restarts[g], $sformatf("group %0d saw grp_reset_req before every restart (%0d of %0d)", g, resets_seen[g], restarts[g]));
    end

    // Scan mode: clocks from scan_clk, resets from rst_n
    scan_mode = 1'b1;
    #1;
    check(core_clk_root == scan_clk && ring_clk_root == scan_clk, "scan clock selected");
    rst_n = 1'b0;
    #1;
    check(core_resets == '0 && ring_resets == 2'b00, "scan mode resets follow rst_n low");
    rst_n = 1'b1;
    #1;
    check(core_resets == '1 && ring_resets == 2'b11, "scan mode resets follow rst_n high");
    scan_mode = 1'b0;
    #1;
    check(core_clk_root == core_clk && ring_clk_root == ring_clk, "functional clocks selected");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
