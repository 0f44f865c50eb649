// ----------------------------------------------------------------------------
// mds_clock_reset.sv  Top clocks, resets and group stop sequencer
// ----------------------------------------------------------------------------

module mds_clock_reset #(
  parameter int INTAKE_STAGES = 2
) (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,

  output logic       core_clk_root,
  output logic       ring_clk_root,

  // Core regional resets
  output logic       ring_core_rst_n,
  output logic [4*INTAKE_STAGES-1:0] intake_rst_n,
  output logic [3:0] head_rst_n,
  output logic       correlator_rst_n,
  output logic       index_rst_n,
  output logic       merger_rst_n,
  output logic       table_rst_n,
  output logic       record_rst_n,
  output logic       log_write_rst_n,

  // Ring regional resets
  output logic       ring_node_rst_n,
  output logic       log_read_rst_n,

  // Commands and group state
  input  logic [3:0] command_stop,
  input  logic [3:0] command_start,
  input  logic [1:0] command_count,
  output logic [1:0] command_seen,
  output logic [3:0] cfg_freeze,
  output logic [3:0] group_running,
  output logic [3:0] group_stopped,

  // Group levels
  output logic [3:0] stop_req,
  output logic [3:0] grp_reset_req,
  input  logic [3:0] stop_ack,
  input  logic [3:0] group_ready,
  input  logic [3:0] stop_done
);

  // ----------------------------------------------------------------------------
  // Scan clock muxes
  // ----------------------------------------------------------------------------

  mds_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk_root)
  );

  // In shift, scan_clk reaches the ring node's port registers through the
  // ring_clk tree, which is about 1.6 ns shorter at the slow corner than the
  // core_clk trunk that clocks the other scan port registers (run t10: ring
  // output registers at 3.20 ns against a mean of 4.83, port skew 1.633 ns and
  // output hold -0.710 ns at ring_out in shift). Two delay cells (about
  // 0.7 ns each at slow, 0.3 ns at fast) on the scan side of the ring mux
  // close that gap in shift only; the functional ring_clk path is unchanged.
  localparam int RING_SCAN_DELAY_CELLS = 2;

  logic [RING_SCAN_DELAY_CELLS:0] ring_scan_tap;

  assign ring_scan_tap[0] = scan_clk;

  for (genvar i = 0; i < RING_SCAN_DELAY_CELLS; i++) begin : g_ring_scan_delay
    mds_delay_cell u_delay_cell (
      .a (ring_scan_tap[i]),
      .y (ring_scan_tap[i+1])
    );
  end

  mds_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (ring_scan_tap[RING_SCAN_DELAY_CELLS]),
    .select  (scan_mode),
    .clk_out (ring_clk_root)
  );

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  mds_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  mds_reset_sync u_ring_reset_sync (
    .clk        (ring_clk_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Regional reset registers
  // ----------------------------------------------------------------------------

  // Every unit, and every intake stage along the strip, has its own register,
  // so that no clear net carries more than about 600 flops or crosses the
  // strip. Each is kept apart from its equals, or synthesis merges them all
  // into one net. The flow places each register among its own loads.
  localparam int INTAKE_REGIONS = 4 * INTAKE_STAGES;
  localparam int CORE_REGIONS   = INTAKE_REGIONS + 12;

  // Core regions after the intake stages
  localparam int SEQUENCER  = INTAKE_REGIONS;
  localparam int RING_CORE  = INTAKE_REGIONS + 1;
  localparam int HEAD       = INTAKE_REGIONS + 2;
  localparam int CORRELATOR = INTAKE_REGIONS + 6;
  localparam int INDEX      = INTAKE_REGIONS + 7;
  localparam int MERGER     = INTAKE_REGIONS + 8;
  localparam int TABLE      = INTAKE_REGIONS + 9;
  localparam int RECORD     = INTAKE_REGIONS + 10;
  localparam int LOG_WRITE  = INTAKE_REGIONS + 11;

  // Ring regions
  localparam int RING_NODE  = 0;
  localparam int LOG_READ   = 1;

  logic [CORE_REGIONS-1:0] core_region_q;
  logic [CORE_REGIONS-1:0] core_region_rst_n;
  logic [1:0]              ring_region_q;
  logic [1:0]              ring_region_rst_n;

  for (genvar r = 0; r < CORE_REGIONS; r++) begin : core_region
    logic released;

    (* keep *)
    always_ff @(posedge core_clk_root or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        released <= 1'b0;
      end else begin
        released <= 1'b1;
      end
    end

    assign core_region_q[r] = released;
  end

  for (genvar r = 0; r < 2; r++) begin : ring_region
    logic released;

    (* keep *)
    always_ff @(posedge ring_clk_root or negedge ring_rst_sync_n) begin
      if (!ring_rst_sync_n) begin
        released <= 1'b0;
      end else begin
        released <= 1'b1;
      end
    end

    assign ring_region_q[r] = released;
  end

  assign core_region_rst_n = scan_mode ? {CORE_REGIONS{rst_n}} : core_region_q;
  assign ring_region_rst_n = scan_mode ? {2{rst_n}} : ring_region_q;

  logic sequencer_rst_n;

  assign intake_rst_n     = core_region_rst_n[INTAKE_REGIONS-1:0];
  assign sequencer_rst_n  = core_region_rst_n[SEQUENCER];
  assign ring_core_rst_n  = core_region_rst_n[RING_CORE];
  assign head_rst_n       = core_region_rst_n[HEAD +: 4];
  assign correlator_rst_n = core_region_rst_n[CORRELATOR];
  assign index_rst_n      = core_region_rst_n[INDEX];
  assign merger_rst_n     = core_region_rst_n[MERGER];
  assign table_rst_n      = core_region_rst_n[TABLE];
  assign record_rst_n     = core_region_rst_n[RECORD];
  assign log_write_rst_n  = core_region_rst_n[LOG_WRITE];
  assign ring_node_rst_n  = ring_region_rst_n[RING_NODE];
  assign log_read_rst_n   = ring_region_rst_n[LOG_READ];

  // ----------------------------------------------------------------------------
  // Group level synchronizers
  // ----------------------------------------------------------------------------

  logic [3:0] stop_ack_sync;
  logic [3:0] group_ready_sync;
  logic [3:0] stop_done_sync;

  // Cleared to the levels that the groups hold in reset
  mds_sync #(
    .WIDTH (4),
    .CLEAR (4'hf)
  ) u_stop_ack_sync (
    .clk   (core_clk_root),
    .rst_n (sequencer_rst_n),
    .d     (stop_ack),
    .q     (stop_ack_sync)
  );

  mds_sync #(
    .WIDTH (4),
    .CLEAR (4'hf)
  ) u_stop_done_sync (
    .clk   (core_clk_root),
    .rst_n (sequencer_rst_n),
    .d     (stop_done),
    .q     (stop_done_sync)
  );

  mds_sync #(
    .WIDTH (4)
  ) u_group_ready_sync (
    .clk   (core_clk_root),
    .rst_n (sequencer_rst_n),
    .d     (group_ready),
    .q     (group_ready_sync)
  );

  // ----------------------------------------------------------------------------
  // New command
  // ----------------------------------------------------------------------------

  logic       command_new;
  logic [3:0] stop_command;
  logic [3:0] start_command;
  logic [1:0] command_seen_q;

  assign command_new   = command_count != command_seen_q;
  assign stop_command  = command_new ? command_stop : 4'b0000;
  assign start_command = command_new ? command_start : 4'b0000;

  always_ff @(posedge core_clk_root or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      command_seen_q <= '0;
    end else begin
      command_seen_q <= command_count;
    end
  end

  assign command_seen = command_seen_q;

  // ----------------------------------------------------------------------------
  // Stop and restart sequencer
  // ----------------------------------------------------------------------------

  // The state is held in the request flops themselves, so that the levels
  // that cross into the groups come straight from registers:
  //   stopped   stop_req 1, grp_reset_req 1
  //   starting  stop_req 0, grp_reset_req 0, starting 1
  //   running   stop_req 0, grp_reset_req 0, starting 0
  //   stopping  stop_req 1, grp_reset_req 0
  localparam logic [1:0] DWELL_DONE = 2'd3;

  logic [3:0] stop_req_q;
  logic [3:0] reset_req_q;
  logic [3:0] starting_q;
  logic [3:0] hold_stop_q;
  logic [3:0] hold_start_q;
  logic [1:0] dwell_q     [4];
  logic [3:0] stop_req_next;
  logic [3:0] reset_req_next;
  logic [3:0] starting_next;
  logic [3:0] hold_stop_next;
  logic [3:0] hold_start_next;
  logic [1:0] dwell_next  [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      stop_req_next[g]   = stop_req_q[g];
      reset_req_next[g]  = reset_req_q[g];
      starting_next[g]   = starting_q[g];
      hold_stop_next[g]  = hold_stop_q[g];
      hold_start_next[g] = hold_start_q[g];
      dwell_next[g]      = dwell_q[g];

      if (stop_req_q[g] && reset_req_q[g]) begin
        // Stopped. A start waits until grp_reset_req has been high for four
        // core cycles, longer than one grp_clk period at the lowest group
        // frequency, so that the group always sees the soft reset request.
        // A stop after a pending start is held behind it.
        if (dwell_q[g] != DWELL_DONE) begin
          dwell_next[g] = dwell_q[g] + 2'd1;
        end
        if (stop_command[g] && hold_start_q[g]) begin
          hold_stop_next[g] = 1'b1;
        end
        if (start_command[g] || hold_start_q[g]) begin
          if (dwell_q[g] == DWELL_DONE) begin
            stop_req_next[g]   = 1'b0;
            reset_req_next[g]  = 1'b0;
            starting_next[g]   = 1'b1;
            hold_start_next[g] = 1'b0;
          end else begin
            hold_start_next[g] = 1'b1;
          end
        end
      end else if (stop_req_q[g]) begin
        // Stopping. A start is carried out once stopped, and a stop after
        // that start is held behind it. The acknowledge counts only after
        // group_ready has fallen, so that a stop_ack left over from the
        // previous restart is never taken for this stop.
        if (stop_command[g] && hold_start_q[g]) begin
          hold_stop_next[g] = 1'b1;
        end
        if (start_command[g]) begin
          hold_start_next[g] = 1'b1;
        end
        if (stop_ack_sync[g] && !group_ready_sync[g]) begin
          reset_req_next[g] = 1'b1;
          dwell_next[g]     = '0;
        end
      end else if (starting_q[g]) begin
        // Starting. A stop is held until the group is ready, and a start
        // after a held stop is held behind it.
        if (stop_command[g]) begin
          hold_stop_next[g] = 1'b1;
        end
        if (start_command[g] && (hold_stop_q[g] || stop_command[g])) begin
          hold_start_next[g] = 1'b1;
        end
        if (group_ready_sync[g]) begin
          starting_next[g]  = 1'b0;
          hold_stop_next[g] = 1'b0;
          if (hold_stop_q[g] || stop_command[g]) begin
            stop_req_next[g] = 1'b1;
          end
        end
      end else begin
        // Running
        if (stop_command[g]) begin
          stop_req_next[g]   = 1'b1;
          hold_start_next[g] = start_command[g];
        end
      end
    end
  end

  always_ff @(posedge core_clk_root or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      stop_req_q   <= '1;
      reset_req_q  <= '1;
      starting_q   <= '0;
      hold_stop_q  <= '0;
      hold_start_q <= '0;
      for (int g = 0; g < 4; g++) begin
        dwell_q[g] <= DWELL_DONE;
      end
    end else begin
      stop_req_q   <= stop_req_next;
      reset_req_q  <= reset_req_next;
      starting_q   <= starting_next;
      hold_stop_q  <= hold_stop_next;
      hold_start_q <= hold_start_next;
      for (int g = 0; g < 4; g++) begin
        dwell_q[g] <= dwell_next[g];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign stop_req      = stop_req_q;
  assign grp_reset_req = reset_req_q;
  // A group reads as stopped once it owes no marker, so its clock may stop
  assign group_stopped = stop_req_q & reset_req_q & stop_done_sync;
  assign group_running = ~stop_req_q & ~starting_q;
  assign cfg_freeze    = starting_q | hold_start_q;

endmodule
