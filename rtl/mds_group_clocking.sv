// ----------------------------------------------------------------------------
// mds_group_clocking.sv  Group clock path, resets and stop control
// ----------------------------------------------------------------------------

module mds_group_clocking #(
  parameter int DELAY_CELLS = 2
) (
  input  logic       grp_clk,
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,

  input  logic       stop_req,
  input  logic       grp_reset_req,
  input  logic       rd_req,
  input  logic [4:0] cfg_threshold,
  input  logic [3:0] cfg_min_len,

  output logic       ungated_clk,
  output logic       gated_clk,
  output logic       read_clk,

  output logic       control_rst_n,
  output logic       write_rst_n,
  output logic       port_rst_n,
  output logic       read_rst_n,
  output logic       sample_rst_n,
  output logic [3:0] detector_rst_n,
  output logic       run_rst_n,
  output logic       summary_rst_n,

  output logic       read_toggle,
  output logic       group_ready,
  output logic       stop_ack,
  output logic       soft_reset,
  output logic       flush,
  output logic       start,
  output logic [4:0] threshold,
  output logic [3:0] min_length
);

  // ----------------------------------------------------------------------------
  // Clock path
  // ----------------------------------------------------------------------------

  logic [DELAY_CELLS:0] delay_tap;

  mds_clock_mux u_group_clock_mux (
    .clk0    (grp_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (delay_tap[0])
  );

  for (genvar i = 0; i < DELAY_CELLS; i++) begin : g_delay
    mds_delay_cell u_delay_cell (
      .a (delay_tap[i]),
      .y (delay_tap[i+1])
    );
  end

  assign ungated_clk = delay_tap[DELAY_CELLS];

  logic gate_enable_q;

  // Every clock gate of the partition is open while its region's clear is
  // asserted, as the configuration gates always were. A flop behind a shut
  // gate would otherwise see no edge during reset, and a two-state
  // simulation from random values never applies a clear that has been low
  // since time zero.
  mds_clock_gate u_stop_gate (
    .clk         (ungated_clk),
    .enable      (gate_enable_q || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // In shift the scan clock reaches the read side through a delay line of
  // its own, so that the read tree's flops are clocked together with the
  // group side's. The group side's scan branch passes the clock mux, the
  // group delay line, the stop gate and the gated trees, about 4.4 ns at the
  // slow corner (run r13), while the read tree below its mux is short
  // (about 0.9 ns). With the group delay line alone the read flops came
  // 2.1 ns early (run r13: 2.29 ns against a mean of 4.41), so the line
  // holds four cells more, about 2.5 ns at the slow corner. The functional
  // core clock bypasses it, because the top's trunk carries that delay.
  localparam int SCAN_READ_DELAY_CELLS = DELAY_CELLS + 4;

  logic [SCAN_READ_DELAY_CELLS:0] scan_delay_tap;

  assign scan_delay_tap[0] = scan_clk;

  for (genvar i = 0; i < SCAN_READ_DELAY_CELLS; i++) begin : g_scan_delay
    mds_delay_cell u_delay_cell (
      .a (scan_delay_tap[i]),
      .y (scan_delay_tap[i+1])
    );
  end

  mds_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_delay_tap[SCAN_READ_DELAY_CELLS]),
    .select  (scan_mode),
    .clk_out (read_clk)
  );

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  logic group_rst_sync_n;
  logic core_rst_sync_n;

  mds_reset_sync u_group_reset_sync (
    .clk        (ungated_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (group_rst_sync_n)
  );

  mds_reset_sync u_core_reset_sync (
    .clk        (read_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Regional reset registers
  // ----------------------------------------------------------------------------

  // The soft reset reaches the datapath registers only through their D input,
  // so it can never glitch an asynchronous clear. Each unit and track has its
  // own register, kept apart from its equals so that synthesis does not merge
  // them into one net of several thousand clears.
  logic       control_reset_q;
  logic       write_reset_q;
  logic       port_reset_q;
  logic       sample_reset_q;
  logic [3:0] detector_reset_q;
  logic       run_reset_q;
  logic       summary_reset_q;
  logic       read_reset_q;

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      control_reset_q <= 1'b0;
    end else begin
      control_reset_q <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      write_reset_q <= 1'b0;
    end else begin
      write_reset_q <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      port_reset_q <= 1'b0;
    end else begin
      port_reset_q <= 1'b1;
    end
  end

  // The datapath clears open for the first cycle after rst_n and then close
  // again for the halt, so that each of them falls once after power-up. The
  // datapath clocks are stopped while the group is halted, so nothing is
  // loaded in that cycle, but without the edge a two-state simulation never
  // applies a clear that has been low since time zero.
  logic datapath_release;

  assign datapath_release = !soft_reset || !control_reset_q;

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      sample_reset_q <= 1'b0;
    end else begin
      sample_reset_q <= datapath_release;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_detector_reset
    (* keep *)
    always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
      if (!group_rst_sync_n) begin
        detector_reset_q[t] <= 1'b0;
      end else begin
        detector_reset_q[t] <= datapath_release;
      end
    end
  end

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      run_reset_q <= 1'b0;
    end else begin
      run_reset_q <= datapath_release;
    end
  end

  (* keep *)
  always_ff @(posedge ungated_clk or negedge group_rst_sync_n) begin
    if (!group_rst_sync_n) begin
      summary_reset_q <= 1'b0;
    end else begin
      summary_reset_q <= datapath_release;
    end
  end

  always_ff @(posedge read_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_reset_q <= 1'b0;
    end else begin
      read_reset_q <= 1'b1;
    end
  end

  // Shifted data must never pulse a clear, so scan mode hands every region
  // the reset pin itself. This select is the only cell between a regional
  // register and its clears. scan_mode is static, so in functional mode the
  // output follows the register alone and cannot glitch.
  assign control_rst_n  = scan_mode ? rst_n : control_reset_q;
  assign write_rst_n    = scan_mode ? rst_n : write_reset_q;
  assign port_rst_n     = scan_mode ? rst_n : port_reset_q;
  assign sample_rst_n   = scan_mode ? rst_n : sample_reset_q;
  assign detector_rst_n = scan_mode ? {4{rst_n}} : detector_reset_q;
  assign run_rst_n      = scan_mode ? rst_n : run_reset_q;
  assign summary_rst_n  = scan_mode ? rst_n : summary_reset_q;
  assign read_rst_n     = scan_mode ? rst_n : read_reset_q;

  // ----------------------------------------------------------------------------
  // Request synchronizers
  // ----------------------------------------------------------------------------

  logic stop_sync;
  logic reset_sync;

  // The requests clear to the levels that the top drives from rst_n, so a
  // start that comes before the group leaves reset is seen as a fall
  mds_sync #(
    .WIDTH (2),
    .CLEAR (2'b11)
  ) u_request_sync (
    .clk   (ungated_clk),
    .rst_n (control_rst_n),
    .d     ({grp_reset_req, stop_req}),
    .q     ({reset_sync, stop_sync})
  );

  mds_sync u_read_sync (
    .clk   (ungated_clk),
    .rst_n (control_rst_n),
    .d     (rd_req),
    .q     (read_toggle)
  );

  // ----------------------------------------------------------------------------
  // Stop and restart controller
  // ----------------------------------------------------------------------------

  localparam logic [2:0] HALTED   = 3'd0;
  localparam logic [2:0] RESTART  = 3'd1;
  localparam logic [2:0] RUNNING  = 3'd2;
  localparam logic [2:0] STOPPING = 3'd3;
  localparam logic [2:0] STOPPED  = 3'd4;

  // The soft reset stays on for the first three restart counts. The regional
  // registers add one cycle, so the datapath sees 4 gated edges in reset and
  // one clean edge before the group becomes ready.
  localparam logic [2:0] HOLD_COUNT  = 3'd3;
  localparam logic [2:0] READY_COUNT = 3'd4;

  // Stop count of the flush cycle and of the cycle that raises stop_ack
  localparam logic [2:0] FLUSH_COUNT = 3'd1;
  localparam logic [2:0] ACK_COUNT   = 3'd2;

  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic       stop_previous_q;
  logic       group_ready_q;
  logic       stop_ack_q;
  logic [4:0] threshold_q;
  logic [3:0] min_length_q;
  logic       restart;
  logic       leave_stop;

  // A restart is the fall of the synchronized stop request
  assign restart    = stop_previous_q && !stop_sync;
  assign leave_stop = (state_q == HALTED || state_q == STOPPED) && restart;

  // Next state
  always_comb begin
    state_next = state_q;
    count_next = count_q;
    case (state_q)
      HALTED: begin
        if (restart) begin
          state_next = RESTART;
          count_next = '0;
        end
      end
      STOPPED: begin
        if (restart) begin
          state_next = RESTART;
          count_next = '0;
        end else if (reset_sync) begin
          state_next = HALTED;
        end
      end
      RESTART: begin
        if (count_q == READY_COUNT) begin
          state_next = RUNNING;
        end else begin
          count_next = count_q + 3'd1;
        end
      end
      RUNNING: begin
        if (stop_sync) begin
          state_next = STOPPING;
          count_next = '0;
        end
      end
      STOPPING: begin
        if (count_q == ACK_COUNT) begin
          state_next = STOPPED;
        end else begin
          count_next = count_q + 3'd1;
        end
      end
      default: begin
        state_next = HALTED;
      end
    endcase
  end

  // State registers
  always_ff @(posedge ungated_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      state_q         <= HALTED;
      count_q         <= '0;
      stop_previous_q <= 1'b1;
      gate_enable_q   <= 1'b0;
      group_ready_q   <= 1'b0;
      stop_ack_q      <= 1'b1;
    end else begin
      state_q         <= state_next;
      count_q         <= count_next;
      stop_previous_q <= stop_sync;
      gate_enable_q   <= (state_next == RESTART) ||
                         (state_next == RUNNING) ||
                         (state_next == STOPPING && count_next <= FLUSH_COUNT);
      group_ready_q   <= state_next == RUNNING;
      stop_ack_q      <= (state_next == STOPPED) || (state_next == HALTED);
    end
  end

  // Configuration capture
  always_ff @(posedge ungated_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      threshold_q  <= '0;
      min_length_q <= '0;
    end else if (leave_stop) begin
      threshold_q  <= cfg_threshold;
      min_length_q <= cfg_min_len;
    end
  end

  // Controls
  assign soft_reset = (state_q == HALTED) ||
                      (state_q == RESTART && count_q < HOLD_COUNT) ||
                      (state_q == STOPPED && restart);
  assign flush      = state_q == STOPPING && count_q == FLUSH_COUNT;
  assign start      = state_q == RESTART && count_q == READY_COUNT;

  assign group_ready = group_ready_q;
  assign stop_ack    = stop_ack_q;
  assign threshold   = threshold_q;
  assign min_length  = min_length_q;

endmodule
