// ----------------------------------------------------------------------------
// mds_top_tb.sv  Self-checking top testbench of the scanner
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_top_tb;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam int          GROUPS           = 4;
  localparam int          STREAM_DEPTH     = 1 << 15;
  localparam int          VALID_DEPTH      = 1 << 17;
  localparam int          RECORD_DEPTH     = 1 << 13;
  localparam int          HISTORY_DEPTH    = 1 << 12;

  localparam logic [7:0]  NODE             = 8'h4D;
  localparam logic [31:0] ID_VALUE         = 32'h4D44_5301;

  localparam logic [6:0]  REG_ID           = 7'h00;
  localparam logic [6:0]  REG_COMMAND      = 7'h01;
  localparam logic [6:0]  REG_STATUS       = 7'h02;
  localparam logic [6:0]  REG_DETECT_CFG   = 7'h03;
  localparam logic [6:0]  REG_CLOSE_CFG    = 7'h04;
  localparam logic [6:0]  REG_DROPOUT_CFG  = 7'h05;
  localparam logic [6:0]  REG_SCRATCH_CFG  = 7'h06;
  localparam logic [6:0]  REG_GROUP_READ   = 7'h08;
  localparam logic [6:0]  REG_GROUP_DATA   = 7'h09;
  localparam logic [6:0]  REG_GROUP_STATUS = 7'h0A;
  localparam logic [6:0]  REG_LOG_STATUS   = 7'h0C;
  localparam logic [6:0]  REG_LOG_DATA_LO  = 7'h0D;
  localparam logic [6:0]  REG_LOG_DATA_HI  = 7'h0E;
  localparam logic [6:0]  REG_RECORD_COUNT = 7'h10;
  localparam logic [6:0]  REG_EARLY_COUNT  = 7'h11;

  localparam logic [31:0] DETECT_DEFAULT   = 32'h0000_0208;
  localparam logic [31:0] CLOSE_DEFAULT    = 32'h0000_0010;
  localparam logic [31:0] DROPOUT_DEFAULT  = 32'h0003_0200;
  localparam logic [31:0] SCRATCH_DEFAULT  = 32'h0002_0400;

  localparam int          ITEM_PROCESSED   = 'h000;
  localparam int          ITEM_POSITION    = 'h001;
  localparam int          ITEM_DROPPED     = 'h002;
  localparam int          ITEM_WRITTEN     = 'h003;
  localparam int          ITEM_STATUS      = 'h004;
  localparam int          ITEM_HISTORY     = 'h400;

  localparam longint      RING_PERIOD_PS   = 40000;
  localparam longint      RING_PHASE_PS    = 13001;
  localparam longint      SCAN_PERIOD_PS   = 40000;
  localparam longint      CORE_PHASE_PS    = 2777;

  // Shortest rst_n pulse allowed, two ring_clk periods
  localparam real         RESET_MIN_NS     = 80.0;

  // Group clock edges fall on even picoseconds and ring edges on odd ones, so a
  // group edge never meets a ring edge and every crossing resolves one way.
  localparam longint      GRP_PHASE_PS [GROUPS] = '{1100, 2300, 3700, 5900};
  localparam longint      GRP_OFFSET_PS [GROUPS] = '{0, 4, 12, 20};

  // Further group clock phases, one set chosen by +phases=N. The chosen set
  // runs every group clock at 7.0 ns from time 0, so that the phases hold
  // through the power-up reset. core_clk runs at 7002 ps with +period_ns=7.0,
  // so its phase to the group clocks moves by 2 ps a cycle.
  localparam int          PHASE_SETS       = 8;
  localparam longint      PHASE_SET_PS [PHASE_SETS][GROUPS] = '{
    '{1000, 1000, 1000, 1000},
    '{5900, 3700, 2300, 1100},
    '{0, 1750, 3500, 5250},
    '{5250, 3500, 1750, 0},
    '{2000, 2000, 5500, 5500},
    '{600, 4100, 600, 4100},
    '{6900, 100, 3400, 3600},
    '{4200, 4210, 4220, 4230}
  };

  localparam int          MODE_IDLE        = 0;
  localparam int          MODE_VECTOR      = 1;
  localparam int          MODE_CLEAN       = 2;
  localparam int          MODE_FORWARD     = 3;

  localparam int          READY_HIGH       = 0;
  localparam int          READY_LOW        = 1;
  localparam int          READY_RANDOM     = 2;
  localparam int          READY_STRETCH    = 3;

  // ----------------------------------------------------------------------------
  // Ports and clocks
  // ----------------------------------------------------------------------------

  logic [GROUPS-1:0] grp_clk = '0;
  logic [23:0]       samp_data [GROUPS];
  logic [GROUPS-1:0] samp_valid = '0;
  logic              core_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic [63:0]       rec_data;
  logic              rec_valid;
  logic              rec_ready = 1'b0;
  logic              ring_clk = 1'b0;
  logic [7:0]        ring_in = '0;
  logic              ring_in_frame = 1'b0;
  logic [7:0]        ring_out;
  logic              ring_out_frame;
  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [19:0]       scan_in = '0;
  logic [19:0]       scan_out;

  longint            core_period_ps = 7000;
  longint            grp_period_ps [GROUPS] = '{7000, 7004, 7012, 7020};
  bit                grp_hold [GROUPS] = '{0, 0, 0, 0};

  longint            core_cycle = 0;
  longint            ring_cycle = 0;
  longint            grp_cycle [GROUPS] = '{0, 0, 0, 0};
  longint            grp_edge_ps [GROUPS] = '{0, 0, 0, 0};

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      core_clk = ~core_clk;
      #((core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #(RING_PHASE_PS / 1000.0);
    forever begin
      ring_clk = ~ring_clk;
      #((RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  bit scan_hold = 1'b0;

  initial begin
    #0.5;
    forever begin
      // A held clock resumes on its own phase, so that the ring keeps its
      // one cycle of latency.
      if (scan_hold && !scan_clk) begin
        wait (!scan_hold);
        #(((SCAN_PERIOD_PS - (now_ps() - 500) % SCAN_PERIOD_PS) % SCAN_PERIOD_PS) / 1000.0);
      end
      scan_clk = ~scan_clk;
      #((SCAN_PERIOD_PS / 2) / 1000.0);
    end
  end

  function automatic int phase_set();
    int set;
    if ($value$plusargs("phases=%d", set) && set >= 0 && set < PHASE_SETS) begin
      return set;
    end
    return -1;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : group_clock
    initial begin
      if (phase_set() >= 0) begin
        grp_period_ps[g] = 7000;
        #(PHASE_SET_PS[phase_set()][g] / 1000.0);
      end else begin
        #(GRP_PHASE_PS[g] / 1000.0);
      end
      forever begin
        if (grp_hold[g] && !grp_clk[g]) begin
          wait (!grp_hold[g]);
          if (now_ps() % 2 != 0) #0.001;
        end
        grp_clk[g] = ~grp_clk[g];
        #((grp_period_ps[g] / 2) / 1000.0);
      end
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  mds_top dut (
    .grp_clk0       (grp_clk[0]),
    .grp_clk1       (grp_clk[1]),
    .grp_clk2       (grp_clk[2]),
    .grp_clk3       (grp_clk[3]),
    .samp0_data     (samp_data[0]),
    .samp1_data     (samp_data[1]),
    .samp2_data     (samp_data[2]),
    .samp3_data     (samp_data[3]),
    .samp0_valid    (samp_valid[0]),
    .samp1_valid    (samp_valid[1]),
    .samp2_valid    (samp_valid[2]),
    .samp3_valid    (samp_valid[3]),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  int    errors = 0;
  bit    checks_on = 1'b0;
  string test_name = "workload";
  int    seed = 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("error: %0.1f ns: %s", $realtime, text);
    end
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      wait (!finished);
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    wait (!finished);
  endtask

  `include "mds_tb_ring.svh"
  `include "mds_tb_stream.svh"
  `include "mds_tb_measure.svh"
  `include "mds_tb_runs.svh"
  `include "mds_tb_limits.svh"

  // ----------------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------------

  real period_ns;
  real watchdog_us = 600.0;
  bit  run_started = 1'b0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      samp_data[g] = '0;
      for (int t = 0; t < 4; t++) begin
        pr4_bits[g][t] = 2'b00;
        zero_run[g][t] = 0;
      end
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = 2 * longint'(period_ns * 500.0 + 0.5);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    $display("run %s, seed %0d, core_clk %0d ps", test_name, seed, core_period_ps);
    if (phase_set() >= 0) begin
      $display("group clock phases, set %0d: %0d, %0d, %0d and %0d ps", phase_set(),
               PHASE_SET_PS[phase_set()][0], PHASE_SET_PS[phase_set()][1], PHASE_SET_PS[phase_set()][2],
               PHASE_SET_PS[phase_set()][3]);
    end

    // Power-up reset. rst_n is inactive from time 0 and falls here once,
    // ahead of the first clock edge, so every clear must act on the
    // simulator's random start values.
    #1;
    checks_on = 1'b1;
    reset_pulse(RESET_MIN_NS);

    case (test_name)
      "workload", "slow_clock", "resets", "reset_min", "backpressure", "log_race", "review", "stop_order", "wrap", "ring_release", "idle_end",
      "intake", "drain", "burst16", "gaps", "merge_wait", "stop_full", "clock_stop_full", "start_after_reset",
      "close_burst", "dropout_train", "intake_rate", "intake_margin", "write_wait", "survivor_wrap",
      "join_order", "train_phases": begin
        run_started = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run has its own process, which keeps the simulator's code for each
  // one apart.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "slow_clock") begin
      run_slow_clock();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_min") begin
      run_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "log_race") begin
      run_log_race();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "review") begin
      run_review();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stop_order") begin
      run_stop_order();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring_release") begin
      run_ring_release();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wrap") begin
      run_wrap();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle_end") begin
      run_idle_end();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "intake") begin
      run_intake();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "drain") begin
      run_drain();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "burst16") begin
      run_burst16();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "gaps") begin
      run_gaps();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "merge_wait") begin
      run_merge_wait();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stop_full") begin
      run_stop_full();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clock_stop_full") begin
      run_clock_stop_full();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "start_after_reset") begin
      run_start_after_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "close_burst") begin
      even_clock_case("close_burst");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "dropout_train") begin
      even_clock_case("dropout_train");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "intake_rate") begin
      even_clock_case("intake_rate");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "intake_margin") begin
      even_clock_case("intake_margin");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "write_wait") begin
      even_clock_case("write_wait");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "survivor_wrap") begin
      even_clock_case("survivor_wrap");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "join_order") begin
      even_clock_case("join_order");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "train_phases") begin
      run_train_phases();
      finish_run();
    end
  end

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
