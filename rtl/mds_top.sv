// ----------------------------------------------------------------------------
// mds_top.sv  Media defect scanner top with four group partitions
// ----------------------------------------------------------------------------

module mds_top (
  input  logic        grp_clk0,
  input  logic        grp_clk1,
  input  logic        grp_clk2,
  input  logic        grp_clk3,
  input  logic [23:0] samp0_data,
  input  logic [23:0] samp1_data,
  input  logic [23:0] samp2_data,
  input  logic [23:0] samp3_data,
  input  logic        samp0_valid,
  input  logic        samp1_valid,
  input  logic        samp2_valid,
  input  logic        samp3_valid,
  input  logic        core_clk,
  input  logic        rst_n,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic        ring_clk,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched in the layout flow
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic       core_clk_root;
  logic       ring_clk_root;
  localparam int INTAKE_STAGES = 2;

  logic       ring_core_rst_n;
  logic [4*INTAKE_STAGES-1:0] intake_rst_n;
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
  logic [3:0] stop_done;

  mds_clock_reset #(
    .INTAKE_STAGES (INTAKE_STAGES)
  ) u_clock_reset (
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
    .stop_done        (stop_done)
  );

  // ----------------------------------------------------------------------------
  // Group partitions
  // ----------------------------------------------------------------------------

  logic [171:0] group_evt_data;
  logic [3:0]   group_evt_valid;
  logic [3:0]   group_evt_ready;
  logic [19:0]  cfg_threshold;
  logic [15:0]  cfg_min_len;
  logic [3:0]   rd_req;
  logic [43:0]  rd_addr;
  logic [3:0]   rd_ack;
  logic [127:0] rd_data;

  mds_group u_group0 (
    .grp_clk       (grp_clk0),
    .samp_data     (samp0_data),
    .samp_valid    (samp0_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (group_evt_data[42:0]),
    .evt_valid     (group_evt_valid[0]),
    .evt_ready     (group_evt_ready[0]),
    .stop_req      (stop_req[0]),
    .grp_reset_req (grp_reset_req[0]),
    .stop_ack      (stop_ack[0]),
    .group_ready   (group_ready[0]),
    .stop_done     (stop_done[0]),
    .cfg_threshold (cfg_threshold[4:0]),
    .cfg_min_len   (cfg_min_len[3:0]),
    .rd_req        (rd_req[0]),
    .rd_addr       (rd_addr[10:0]),
    .rd_ack        (rd_ack[0]),
    .rd_data       (rd_data[31:0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  mds_group u_group1 (
    .grp_clk       (grp_clk1),
    .samp_data     (samp1_data),
    .samp_valid    (samp1_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (group_evt_data[85:43]),
    .evt_valid     (group_evt_valid[1]),
    .evt_ready     (group_evt_ready[1]),
    .stop_req      (stop_req[1]),
    .grp_reset_req (grp_reset_req[1]),
    .stop_ack      (stop_ack[1]),
    .group_ready   (group_ready[1]),
    .stop_done     (stop_done[1]),
    .cfg_threshold (cfg_threshold[9:5]),
    .cfg_min_len   (cfg_min_len[7:4]),
    .rd_req        (rd_req[1]),
    .rd_addr       (rd_addr[21:11]),
    .rd_ack        (rd_ack[1]),
    .rd_data       (rd_data[63:32]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mds_group u_group2 (
    .grp_clk       (grp_clk2),
    .samp_data     (samp2_data),
    .samp_valid    (samp2_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (group_evt_data[128:86]),
    .evt_valid     (group_evt_valid[2]),
    .evt_ready     (group_evt_ready[2]),
    .stop_req      (stop_req[2]),
    .grp_reset_req (grp_reset_req[2]),
    .stop_ack      (stop_ack[2]),
    .group_ready   (group_ready[2]),
    .stop_done     (stop_done[2]),
    .cfg_threshold (cfg_threshold[14:10]),
    .cfg_min_len   (cfg_min_len[11:8]),
    .rd_req        (rd_req[2]),
    .rd_addr       (rd_addr[32:22]),
    .rd_ack        (rd_ack[2]),
    .rd_data       (rd_data[95:64]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mds_group u_group3 (
    .grp_clk       (grp_clk3),
    .samp_data     (samp3_data),
    .samp_valid    (samp3_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (group_evt_data[171:129]),
    .evt_valid     (group_evt_valid[3]),
    .evt_ready     (group_evt_ready[3]),
    .stop_req      (stop_req[3]),
    .grp_reset_req (grp_reset_req[3]),
    .stop_ack      (stop_ack[3]),
    .group_ready   (group_ready[3]),
    .stop_done     (stop_done[3]),
    .cfg_threshold (cfg_threshold[19:15]),
    .cfg_min_len   (cfg_min_len[15:12]),
    .rd_req        (rd_req[3]),
    .rd_addr       (rd_addr[43:33]),
    .rd_ack        (rd_ack[3]),
    .rd_data       (rd_data[127:96]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's chains 16 to 19 are stitched by scan insertion
  assign scan_out[19:16] = 4'b0000;

  // ----------------------------------------------------------------------------
  // Correlator
  // ----------------------------------------------------------------------------

  logic [7:0]  close_gap;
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

  mds_correlator #(
    .INTAKE_STAGES (INTAKE_STAGES)
  ) u_correlator (
    .clk                (core_clk_root),
    .rst_n              (correlator_rst_n),
    .intake_rst_n       (intake_rst_n),
    .head_rst_n         (head_rst_n),
    .index_rst_n        (index_rst_n),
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

  // ----------------------------------------------------------------------------
  // Region merger
  // ----------------------------------------------------------------------------

  logic [15:0] dropout_length;
  logic [3:0]  dropout_tracks;
  logic [15:0] scratch_length;
  logic [3:0]  scratch_tracks;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_ready;
  logic [31:0] early_count;

  mds_region_merger u_region_merger (
    .clk                (core_clk_root),
    .rst_n              (merger_rst_n),
    .table_rst_n        (table_rst_n),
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

  // ----------------------------------------------------------------------------
  // Record output
  // ----------------------------------------------------------------------------

  logic        log_write;
  logic [63:0] log_data;
  logic [31:0] record_count;

  mds_record_output u_record_output (
    .clk          (core_clk_root),
    .rst_n        (record_rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .log_write    (log_write),
    .log_data     (log_data),
    .record_count (record_count)
  );

  // ----------------------------------------------------------------------------
  // Defect log
  // ----------------------------------------------------------------------------

  logic        log_hold;
  logic        log_capture;
  logic        log_consume;
  logic        log_loaded;
  logic [63:0] log_entry;
  logic [8:0]  log_unread;
  logic [15:0] log_overrun_count;
  logic        log_overrun;

  mds_defect_log u_defect_log (
    .core_clk      (core_clk_root),
    .core_rst_n    (log_write_rst_n),
    .scan_en       (scan_en),
    .log_write     (log_write),
    .log_data      (log_data),
    .ring_clk      (ring_clk_root),
    .ring_rst_n    (log_read_rst_n),
    .hold          (log_hold),
    .capture       (log_capture),
    .consume       (log_consume),
    .loaded        (log_loaded),
    .entry_data    (log_entry),
    .unread        (log_unread),
    .overrun_count (log_overrun_count),
    .overrun       (log_overrun)
  );

  // ----------------------------------------------------------------------------
  // Ring node
  // ----------------------------------------------------------------------------

  mds_ring_node u_ring_node (
    .ring_clk          (ring_clk_root),
    .ring_rst_n        (ring_node_rst_n),
    .scan_en           (scan_en),
    .ring_in           (ring_in),
    .ring_in_frame     (ring_in_frame),
    .ring_out          (ring_out),
    .ring_out_frame    (ring_out_frame),
    .core_clk          (core_clk_root),
    .core_rst_n        (ring_core_rst_n),
    .cfg_threshold     (cfg_threshold),
    .cfg_min_len       (cfg_min_len),
    .close_gap         (close_gap),
    .dropout_length    (dropout_length),
    .dropout_tracks    (dropout_tracks),
    .scratch_length    (scratch_length),
    .scratch_tracks    (scratch_tracks),
    .command_stop      (command_stop),
    .command_start     (command_start),
    .command_count     (command_count),
    .command_seen      (command_seen),
    .cfg_freeze        (cfg_freeze),
    .group_running     (group_running),
    .group_stopped     (group_stopped),
    .record_count      (record_count),
    .early_count       (early_count),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .log_hold          (log_hold),
    .log_capture       (log_capture),
    .log_consume       (log_consume),
    .log_loaded        (log_loaded),
    .log_data          (log_entry),
    .log_unread        (log_unread),
    .log_overrun_count (log_overrun_count),
    .log_overrun       (log_overrun)
  );

endmodule
