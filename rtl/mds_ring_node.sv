// ----------------------------------------------------------------------------
// mds_ring_node.sv  Register ring node, registers and core copies
// ----------------------------------------------------------------------------

module mds_ring_node (
  // Ring domain
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    ring_in,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out,
  output logic          ring_out_frame,

  // Core domain
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Configuration, core copies
  output logic [19:0]   cfg_threshold,      // group g in 5g+4:5g
  output logic [15:0]   cfg_min_len,        // group g in 4g+3:4g
  output logic [7:0]    close_gap,
  output logic [15:0]   dropout_length,
  output logic [3:0]    dropout_tracks,
  output logic [15:0]   scratch_length,
  output logic [3:0]    scratch_tracks,

  // Sequencer, core domain
  output logic [3:0]    command_stop,
  output logic [3:0]    command_start,
  output logic [1:0]    command_count,
  input  logic [1:0]    command_seen,
  input  logic [3:0]    cfg_freeze,
  input  logic [3:0]    group_running,
  input  logic [3:0]    group_stopped,

  // Counters, core domain
  input  logic [31:0]   record_count,
  input  logic [31:0]   early_count,

  // Group read ports
  output logic [3:0]    rd_req,
  output logic [43:0]   rd_addr,            // group g in 11g+10:11g
  input  logic [3:0]    rd_ack,
  input  logic [127:0]  rd_data,            // group g in 32g+31:32g

  // Defect log, ring domain
  output logic          log_hold,
  output logic          log_capture,
  output logic          log_consume,
  input  logic          log_loaded,
  input  logic [63:0]   log_data,
  input  logic [8:0]    log_unread,
  input  logic [15:0]   log_overrun_count,
  input  logic          log_overrun
);

  localparam logic [7:0]  NODE_ADDRESS = 8'h4D;
  localparam logic [31:0] ID_VALUE     = 32'h4D44_5301;

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_COMMAND      = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_DETECT_CFG   = 7'h03;
  localparam logic [6:0] ADDR_CLOSE_CFG    = 7'h04;
  localparam logic [6:0] ADDR_DROPOUT_CFG  = 7'h05;
  localparam logic [6:0] ADDR_SCRATCH_CFG  = 7'h06;
  localparam logic [6:0] ADDR_GROUP_READ   = 7'h08;
  localparam logic [6:0] ADDR_GROUP_DATA   = 7'h09;
  localparam logic [6:0] ADDR_GROUP_STATUS = 7'h0A;
  localparam logic [6:0] ADDR_LOG_STATUS   = 7'h0C;
  localparam logic [6:0] ADDR_LOG_DATA_LO  = 7'h0D;
  localparam logic [6:0] ADDR_LOG_DATA_HI  = 7'h0E;
  localparam logic [6:0] ADDR_RECORD_COUNT = 7'h10;
  localparam logic [6:0] ADDR_EARLY_COUNT  = 7'h11;

  localparam logic [4:0]  THRESHOLD_RESET      = 5'd8;
  localparam logic [3:0]  MIN_LEN_RESET        = 4'd2;
  localparam logic [7:0]  CLOSE_GAP_RESET      = 8'd16;
  localparam logic [15:0] DROPOUT_LENGTH_RESET = 16'd512;
  localparam logic [3:0]  DROPOUT_TRACKS_RESET = 4'd3;
  localparam logic [15:0] SCRATCH_LENGTH_RESET = 16'd1024;
  localparam logic [3:0]  SCRATCH_TRACKS_RESET = 4'd2;

  // ----------------------------------------------------------------------------
  // Frame position
  // ----------------------------------------------------------------------------

  // Byte index of ring_in within its frame, held at 6 past the sixth byte
  logic [2:0]  frame_index_q;
  logic        node_match_q;
  logic        access_write_q;
  logic [6:0]  access_address_q;
  logic [19:0] write_bytes_q;
  logic        frame_before_q;

  // The strobe of the previous edge has no reset, so that it is still
  // sampled while the ring domain is in reset. A frame whose strobe was
  // already high at the release then fails the address match below and
  // passes unchanged.
  always_ff @(posedge ring_clk) begin
    frame_before_q <= ring_in_frame;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_index_q <= '0;
    end else if (!ring_in_frame) begin
      frame_index_q <= '0;
    end else if (frame_index_q != 3'd6) begin
      frame_index_q <= frame_index_q + 3'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame header and data bytes
  // ----------------------------------------------------------------------------

  logic header_enable;
  logic header_clk;

  assign header_enable = ring_in_frame && (frame_index_q <= 3'd4);

  mds_clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_match_q     <= 1'b0;
      access_write_q   <= 1'b0;
      access_address_q <= '0;
      write_bytes_q    <= '0;
    end else begin
      case (frame_index_q)
        3'd0: begin
          node_match_q <= (ring_in == NODE_ADDRESS) && !frame_before_q;
        end
        3'd1: begin
          access_write_q   <= ring_in[7];
          access_address_q <= ring_in[6:0];
        end
        3'd2: write_bytes_q[7:0]   <= ring_in;
        3'd3: write_bytes_q[15:8]  <= ring_in;
        default: write_bytes_q[19:16] <= ring_in[3:0];
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------------------

  // A write acts at the edge that registers byte 5, from the registered bytes
  // 0 to 4. No writable register has a field above bit 19, so byte 5 and the
  // upper half of byte 4 are not kept.
  logic        access_here;
  logic        write_now;
  logic        read_start;
  logic        read_end;
  logic        replace_byte;
  logic [19:0] write_value;

  assign access_here  = ring_in_frame && node_match_q && (frame_index_q != 3'd0);
  assign write_now    = access_here && access_write_q && (frame_index_q == 3'd5);
  assign read_start   = access_here && !access_write_q && (frame_index_q == 3'd2);
  assign read_end     = access_here && !access_write_q && (frame_index_q == 3'd5);
  assign replace_byte = access_here && !access_write_q && (frame_index_q >= 3'd2) && (frame_index_q <= 3'd5);
  assign write_value  = write_bytes_q;

  logic command_write;
  logic config_write;
  logic group_read_write;

  assign command_write    = write_now && (access_address_q == ADDR_COMMAND);
  assign group_read_write = write_now && (access_address_q == ADDR_GROUP_READ);
  assign config_write     = write_now && (access_address_q >= ADDR_DETECT_CFG) && (access_address_q <= ADDR_SCRATCH_CFG);

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  logic        config_clk;
  logic [4:0]  threshold_q;
  logic [3:0]  min_len_q;
  logic [7:0]  close_gap_q;
  logic [15:0] dropout_length_q;
  logic [3:0]  dropout_tracks_q;
  logic [15:0] scratch_length_q;
  logic [3:0]  scratch_tracks_q;

  // The gate also opens during reset, so that the defaults load at the
  // first clock even when power-up brings no falling edge of the clear.
  logic config_enable;

  assign config_enable = config_write || !ring_rst_n;

  mds_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold_q      <= THRESHOLD_RESET;
      min_len_q        <= MIN_LEN_RESET;
      close_gap_q      <= CLOSE_GAP_RESET;
      dropout_length_q <= DROPOUT_LENGTH_RESET;
      dropout_tracks_q <= DROPOUT_TRACKS_RESET;
      scratch_length_q <= SCRATCH_LENGTH_RESET;
      scratch_tracks_q <= SCRATCH_TRACKS_RESET;
    end else begin
      case (access_address_q)
        ADDR_DETECT_CFG: begin
          threshold_q <= write_value[4:0];
          min_len_q   <= write_value[11:8];
        end
        ADDR_CLOSE_CFG: begin
          close_gap_q <= write_value[7:0];
        end
        ADDR_DROPOUT_CFG: begin
          dropout_length_q <= write_value[15:0];
          dropout_tracks_q <= write_value[19:16];
        end
        default: begin
          scratch_length_q <= write_value[15:0];
          scratch_tracks_q <= write_value[19:16];
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Group read handshake
  // ----------------------------------------------------------------------------

  logic [3:0]  rd_ack_sync;
  logic [3:0]  rd_req_q;
  logic        busy_q;
  logic [1:0]  busy_group_q;
  logic        stopped_answer_q;
  logic [3:0]  pending_q;
  logic [3:0]  status_running_q;
  logic [3:0]  accessible;
  logic [1:0]  read_group;
  logic        read_complete;
  logic        read_launch;
  logic        read_refused;
  logic [3:0]  read_busy;
  logic [3:0]  busy_onehot;

  mds_sync #(
    .WIDTH (4)
  ) u_rd_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_sync)
  );

  // A group is read only while the last status copy shows it running and
  // every command that names it has been seen in a later copy.
  assign accessible    = status_running_q & ~pending_q;
  assign read_group    = write_value[13:12];
  assign read_complete = busy_q && (rd_ack_sync[busy_group_q] == rd_req_q[busy_group_q]);
  assign read_launch   = group_read_write && !busy_q && accessible[read_group];
  assign read_refused  = group_read_write && !busy_q && !accessible[read_group];
  assign read_busy     = busy_q ? (4'b0001 << busy_group_q) : 4'b0000;
  assign busy_onehot   = read_complete ? 4'b0000 : read_busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rd_req_q         <= '0;
      busy_q           <= 1'b0;
      busy_group_q     <= '0;
      stopped_answer_q <= 1'b0;
    end else begin
      if (read_launch) begin
        rd_req_q[read_group] <= ~rd_req_q[read_group];
        busy_q               <= 1'b1;
        busy_group_q         <= read_group;
        stopped_answer_q     <= 1'b0;
      end else if (read_refused) begin
        stopped_answer_q <= 1'b1;
      end else if (read_complete) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign rd_req = rd_req_q;

  // Each group has its own address register, placed at its partition, so
  // that the long wire from the centre lies on the ring_clk side ahead of it
  // and the crossing into the partition starts at a flop beside the pins.
  // Only the copy of the group being read is loaded.
  for (genvar g = 0; g < 4; g++) begin : read_address
    logic [10:0] address_q;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        address_q <= '0;
      end else if (read_launch && (read_group == 2'(g))) begin
        address_q <= write_value[10:0];
      end
    end

    assign rd_addr[11*g +: 11] = address_q;
  end

  // ----------------------------------------------------------------------------
  // Group data register
  // ----------------------------------------------------------------------------

  logic        group_data_enable;
  logic        group_data_clk;
  logic [31:0] group_data_q;

  assign group_data_enable = read_complete || read_refused || !ring_rst_n;

  mds_clock_gate u_group_data_gate (
    .clk         (ring_clk),
    .enable      (group_data_enable),
    .test_enable (scan_en),
    .gated_clk   (group_data_clk)
  );

  always_ff @(posedge group_data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      group_data_q <= '0;
    end else if (read_refused) begin
      group_data_q <= '0;
    end else begin
      group_data_q <= rd_data[32*busy_group_q +: 32];
    end
  end

  // ----------------------------------------------------------------------------
  // Command register
  // ----------------------------------------------------------------------------

  // A command that stops the group under read waits for the read to complete.
  // A second command that arrives meanwhile is merged into the waiting one.
  logic [3:0] command_stop_q;
  logic [3:0] command_start_q;
  logic [1:0] command_count_q;
  logic       deferred_q;
  logic [3:0] deferred_stop_q;
  logic [3:0] deferred_start_q;
  logic       write_strobe_q;
  logic [1:0] status_count_q;
  logic       command_waiting;
  logic [3:0] merged_stop;
  logic [3:0] merged_start;
  logic       command_held;
  logic       command_issue;
  logic       status_current;

  assign command_waiting = command_write || deferred_q;
  assign merged_stop     = (command_write ? write_value[3:0] : 4'b0000) | (deferred_q ? deferred_stop_q : 4'b0000);
  assign merged_start    = (command_write ? write_value[7:4] : 4'b0000) | (deferred_q ? deferred_start_q : 4'b0000);
  assign command_held    = |(merged_stop & busy_onehot);
  assign command_issue   = command_waiting && !command_held;
  assign status_current  = status_count_q == command_count_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_stop_q   <= '0;
      command_start_q  <= '0;
      command_count_q  <= '0;
      deferred_q       <= 1'b0;
      deferred_stop_q  <= '0;
      deferred_start_q <= '0;
      write_strobe_q   <= 1'b0;
      pending_q        <= '0;
    end else begin
      deferred_q <= command_waiting && command_held;
      if (command_held) begin
        deferred_stop_q  <= merged_stop;
        deferred_start_q <= merged_start;
      end
      if (command_issue) begin
        command_stop_q  <= merged_stop;
        command_start_q <= merged_start;
        command_count_q <= command_count_q + 2'd1;
      end
      if (command_issue || config_write) begin
        write_strobe_q <= ~write_strobe_q;
      end
      pending_q <= (status_current ? 4'b0000 : pending_q) | (command_issue ? (merged_stop | merged_start) : 4'b0000);
    end
  end

  // ----------------------------------------------------------------------------
  // Status copy from core
  // ----------------------------------------------------------------------------

  // The core side loads a snapshot and toggles its request. The ring side
  // copies the held snapshot on the synchronized toggle and answers with its
  // acknowledge, which lets the core load the next one.
  logic        snapshot_req_q;
  logic        snapshot_req_sync;
  logic        snapshot_ack_q;
  logic        snapshot_ack_sync;
  logic        status_load;
  logic        status_clk;
  logic [3:0]  status_stopped_q;
  logic [31:0] status_records_q;
  logic [31:0] status_early_q;
  logic [3:0]  snapshot_running_q;
  logic [3:0]  snapshot_stopped_q;
  logic [1:0]  snapshot_seen_q;
  logic [31:0] snapshot_records_q;
  logic [31:0] snapshot_early_q;

  mds_sync #(
    .WIDTH (1)
  ) u_snapshot_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_req_q),
    .q     (snapshot_req_sync)
  );

  assign status_load = snapshot_req_sync != snapshot_ack_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_req_sync;
    end
  end

  mds_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_running_q <= '0;
      status_stopped_q <= '0;
      status_count_q   <= '0;
      status_records_q <= '0;
      status_early_q   <= '0;
    end else begin
      status_running_q <= snapshot_running_q;
      status_stopped_q <= snapshot_stopped_q;
      status_count_q   <= snapshot_seen_q;
      status_records_q <= snapshot_records_q;
      status_early_q   <= snapshot_early_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Log overrun flag
  // ----------------------------------------------------------------------------

  // The flag clears at the end of a LOG_STATUS read, keeping any overrun
  // that came after the frame took its value.
  logic log_status_start;
  logic log_status_end;
  logic overrun_flag_q;
  logic overrun_since_read_q;

  assign log_status_start = read_start && (access_address_q == ADDR_LOG_STATUS);
  assign log_status_end   = read_end && (access_address_q == ADDR_LOG_STATUS);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun_flag_q       <= 1'b0;
      overrun_since_read_q <= 1'b0;
    end else begin
      if (log_status_end) begin
        overrun_flag_q <= overrun_since_read_q || log_overrun;
      end else if (log_overrun) begin
        overrun_flag_q <= 1'b1;
      end
      if (log_status_start) begin
        overrun_since_read_q <= log_overrun;
      end else if (log_overrun) begin
        overrun_since_read_q <= 1'b1;
      end
    end
  end

  // The log's read count is held from byte 1 of every frame for this node,
  // before its address is known, to byte 5 of a log data read, so that the
  // entry cannot move between the value taken at byte 2 and its consume.
  logic log_data_read;

  assign log_data_read = !access_write_q
                         && ((access_address_q == ADDR_LOG_DATA_LO) || (access_address_q == ADDR_LOG_DATA_HI));
  assign log_hold      = access_here && ((frame_index_q == 3'd1) || (log_data_read && (frame_index_q <= 3'd5)));
  assign log_capture   = read_start && (access_address_q == ADDR_LOG_DATA_HI);
  assign log_consume   = read_end && (access_address_q == ADDR_LOG_DATA_HI);

  // ----------------------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] log_low;
  logic [31:0] log_high;

  assign log_low  = log_loaded ? log_data[31:0] : 32'd0;
  assign log_high = log_loaded ? log_data[63:32] : 32'd0;

  always_comb begin
    case (access_address_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {19'd0, overrun_flag_q, read_busy, status_stopped_q, status_running_q};
      ADDR_DETECT_CFG:   read_value = {20'd0, min_len_q, 3'd0, threshold_q};
      ADDR_CLOSE_CFG:    read_value = {24'd0, close_gap_q};
      ADDR_DROPOUT_CFG:  read_value = {12'd0, dropout_tracks_q, dropout_length_q};
      ADDR_SCRATCH_CFG:  read_value = {12'd0, scratch_tracks_q, scratch_length_q};
      ADDR_GROUP_DATA:   read_value = group_data_q;
      ADDR_GROUP_STATUS: read_value = {30'd0, stopped_answer_q, busy_q};
      ADDR_LOG_STATUS:   read_value = {log_overrun_count, 7'd0, log_unread};
      ADDR_LOG_DATA_LO:  read_value = log_low;
      ADDR_LOG_DATA_HI:  read_value = log_high;
      ADDR_RECORD_COUNT: read_value = status_records_q;
      ADDR_EARLY_COUNT:  read_value = status_early_q;
      default:           read_value = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------------------

  logic [23:0] read_rest_q;
  logic [7:0]  ring_out_q;
  logic        ring_out_frame_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_rest_q      <= '0;
      ring_out_q       <= '0;
      ring_out_frame_q <= 1'b0;
    end else begin
      ring_out_frame_q <= ring_in_frame;
      if (read_start) begin
        ring_out_q  <= read_value[7:0];
        read_rest_q <= read_value[31:8];
      end else if (replace_byte) begin
        ring_out_q  <= read_rest_q[7:0];
        read_rest_q <= {8'd0, read_rest_q[23:8]};
      end else begin
        ring_out_q <= ring_in;
      end
    end
  end

  assign ring_out       = ring_out_q;
  assign ring_out_frame = ring_out_frame_q;

  // ============================================================================
  // Core domain
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Write strobe
  // ----------------------------------------------------------------------------

  logic write_strobe_sync;
  logic write_strobe_seen_q;
  logic copy_enable;
  logic copy_clk;

  mds_sync #(
    .WIDTH (1)
  ) u_write_strobe_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_strobe_q),
    .q     (write_strobe_sync)
  );

  // Open during reset as well, for the same reason as the ring side
  assign copy_enable = (write_strobe_sync != write_strobe_seen_q) || !core_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_strobe_seen_q <= 1'b0;
    end else begin
      write_strobe_seen_q <= write_strobe_sync;
    end
  end

  // ----------------------------------------------------------------------------
  // Core copies
  // ----------------------------------------------------------------------------

  logic [4:0]  threshold_copy_q;
  logic [3:0]  min_len_copy_q;
  logic [7:0]  close_gap_copy_q;
  logic [15:0] dropout_length_copy_q;
  logic [3:0]  dropout_tracks_copy_q;
  logic [15:0] scratch_length_copy_q;
  logic [3:0]  scratch_tracks_copy_q;
  logic [3:0]  command_stop_copy_q;
  logic [3:0]  command_start_copy_q;
  logic [1:0]  command_count_copy_q;

  mds_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold_copy_q      <= THRESHOLD_RESET;
      min_len_copy_q        <= MIN_LEN_RESET;
      close_gap_copy_q      <= CLOSE_GAP_RESET;
      dropout_length_copy_q <= DROPOUT_LENGTH_RESET;
      dropout_tracks_copy_q <= DROPOUT_TRACKS_RESET;
      scratch_length_copy_q <= SCRATCH_LENGTH_RESET;
      scratch_tracks_copy_q <= SCRATCH_TRACKS_RESET;
      command_stop_copy_q   <= '0;
      command_start_copy_q  <= '0;
      command_count_copy_q  <= '0;
    end else begin
      threshold_copy_q      <= threshold_q;
      min_len_copy_q        <= min_len_q;
      close_gap_copy_q      <= close_gap_q;
      dropout_length_copy_q <= dropout_length_q;
      dropout_tracks_copy_q <= dropout_tracks_q;
      scratch_length_copy_q <= scratch_length_q;
      scratch_tracks_copy_q <= scratch_tracks_q;
      command_stop_copy_q   <= command_stop_q;
      command_start_copy_q  <= command_start_q;
      command_count_copy_q  <= command_count_q;
    end
  end

  assign close_gap      = close_gap_copy_q;
  assign dropout_length = dropout_length_copy_q;
  assign dropout_tracks = dropout_tracks_copy_q;
  assign scratch_length = scratch_length_copy_q;
  assign scratch_tracks = scratch_tracks_copy_q;
  assign command_stop   = command_stop_copy_q;
  assign command_start  = command_start_copy_q;
  assign command_count  = command_count_copy_q;

  // ----------------------------------------------------------------------------
  // Group copies
  // ----------------------------------------------------------------------------

  // Each group's copy follows the core copy except while frozen for a restart
  for (genvar g = 0; g < 4; g++) begin : g_group_copy
    logic       group_copy_clk;
    logic [4:0] group_threshold_q;
    logic [3:0] group_min_len_q;

    mds_clock_gate u_group_copy_gate (
      .clk         (core_clk),
      .enable      (!cfg_freeze[g]),
      .test_enable (scan_en),
      .gated_clk   (group_copy_clk)
    );

    always_ff @(posedge group_copy_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        group_threshold_q <= THRESHOLD_RESET;
        group_min_len_q   <= MIN_LEN_RESET;
      end else begin
        group_threshold_q <= threshold_copy_q;
        group_min_len_q   <= min_len_copy_q;
      end
    end

    assign cfg_threshold[5*g +: 5] = group_threshold_q;
    assign cfg_min_len[4*g +: 4]   = group_min_len_q;
  end

  // ----------------------------------------------------------------------------
  // Status snapshot
  // ----------------------------------------------------------------------------

  logic snapshot_load;
  logic snapshot_clk;

  mds_sync #(
    .WIDTH (1)
  ) u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_ack_q),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_load = snapshot_ack_sync == snapshot_req_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_req_q <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_req_q <= ~snapshot_req_q;
    end
  end

  mds_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_running_q <= '0;
      snapshot_stopped_q <= '0;
      snapshot_seen_q    <= '0;
      snapshot_records_q <= '0;
      snapshot_early_q   <= '0;
    end else begin
      snapshot_running_q <= group_running;
      snapshot_stopped_q <= group_stopped;
      snapshot_seen_q    <= command_seen;
      snapshot_records_q <= record_count;
      snapshot_early_q   <= early_count;
    end
  end

endmodule
