// ----------------------------------------------------------------------------
// mds_region_merger.sv  Open-region table, closing and record building
// ----------------------------------------------------------------------------

module mds_region_merger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  close_gap,
  input  logic [15:0] dropout_length,
  input  logic [3:0]  dropout_tracks,
  input  logic [15:0] scratch_length,
  input  logic [3:0]  scratch_tracks,

  // merged items from the correlator
  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_marker,
  input  logic [1:0]  item_group,
  input  logic [1:0]  item_marker_type,
  input  logic [23:0] item_key,
  input  logic [15:0] item_offset,
  input  logic [1:0]  item_regions,
  input  logic [7:0]  item_survivor,
  input  logic [7:0]  item_retire_first,
  input  logic [7:0]  item_retire_second,
  input  logic [3:0]  item_track,
  input  logic [23:0] item_start,
  input  logic [23:0] item_end,
  input  logic [8:0]  item_length,
  input  logic [4:0]  item_minimum,
  input  logic        item_trunc,

  // table state seen by the correlator
  output logic [7:0]  open_slot,
  output logic [7:0]  close_slot,
  output logic        close_strobe,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,
  output logic [31:0] early_count
);

  localparam logic [1:0]  MARKER_START = 2'd2;
  localparam logic [1:0]  MARKER_STOP  = 2'd3;
  localparam logic [23:0] SPAN_LIMIT   = 24'd32767;
  localparam logic [14:0] LENGTH_LIMIT = 15'd32767;

  // a is before b when (b - a) mod 2^24 lies in 1 .. 2^23-1
  function automatic logic precedes(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return (difference != 24'd0) && !difference[23];
  endfunction

  function automatic logic long_span(input logic [23:0] first, input logic [23:0] last);
    logic [23:0] span;
    span = last - first;
    return span >= SPAN_LIMIT;
  endfunction

  function automatic logic [4:0] track_count(input logic [15:0] tracks);
    logic [4:0] count;
    count = 5'd0;
    for (int t = 0; t < 16; t++) begin
      count = count + {4'd0, tracks[t]};
    end
    return count;
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] first_of_blocks(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // group membership and watermarks, in merged order
  logic [3:0]        member;
  logic [23:0]       watermark [4];
  logic              marker_applied;

  // table pointers, with a wrap bit
  logic [8:0]        open_pointer;
  logic [8:0]        close_pointer;
  logic [255:0]      live;
  logic              table_empty;
  logic              table_full;

  // operation in progress
  logic [2:0]        op_step;
  logic [1:0]        op_regions;
  logic [7:0]        op_survivor;
  logic [7:0]        op_retire_first;
  logic [7:0]        op_retire_second;
  logic [23:0]       op_start;
  logic [23:0]       op_end;
  logic [15:0]       op_tracks;
  logic [4:0]        op_minimum;
  logic              op_trunc;
  logic [8:0]        op_length;

  // region being built, also the SRAM write data
  logic [23:0]       region_start;
  logic [23:0]       region_end;
  logic [15:0]       region_tracks;
  logic [4:0]        region_minimum;
  logic              region_trunc;
  logic              region_saturated;
  logic [15:0]       region_flagged;
  logic [7:0]        region_events;

  // read data registered at the macros
  logic [63:0]       read_a;
  logic [63:33]      read_b;
  logic              read_issued;

  // region at the close pointer
  logic [23:0]       head_start;
  logic [23:0]       head_end;
  logic [15:0]       head_tracks;
  logic [4:0]        head_minimum;
  logic              head_trunc;
  logic              head_saturated;
  logic [14:0]       head_length;
  logic [4:0]        head_track_count;
  logic              head_closable;

  // next live slot after the close pointer
  logic [31:0]       block_live;
  logic [7:0]        next_slot;
  logic              next_found;
  logic [1:0]        search_stale;

  logic              fetch_busy;
  logic              fetch_land;
  logic              head_refresh;

  // ==========================================================================
  // Table state
  // ==========================================================================

  assign open_slot   = open_pointer[7:0];
  assign close_slot  = close_pointer[7:0];

  // ==========================================================================
  // Item acceptance
  // ==========================================================================

  logic head_settled;
  logic settled;
  logic op_free;
  logic op_last;
  logic head_write;
  logic head_extend;
  logic accept;
  logic accept_marker;
  logic accept_event;
  logic event_ready;
  logic record_free;

  // Closes go first. An event never joins a closable region, because its
  // start is past its own group's watermark, so an event may pass a close
  // that the last marker has just made due. A start marker or an early close
  // may not, because both depend on which regions are still open.
  assign head_settled = !fetch_busy && !fetch_land && !head_refresh && (table_empty || !head_closable);
  assign settled      = head_settled && !marker_applied;

  // An extend of the region at the close pointer holds the next event for a
  // cycle, so that the region register keeps the folded value for the head.
  assign op_free     = (op_step == 3'd0) || (op_last && !head_extend);
  assign event_ready = op_free && head_settled && ((item_regions != 2'd0) || !table_full);
  assign item_ready  = item_marker ? ((item_marker_type != MARKER_START) || settled) : event_ready;

  assign accept        = item_valid && item_ready;
  assign accept_marker = accept && item_marker;
  assign accept_event  = accept && !item_marker;

  assign record_free = !record_valid || record_ready;

  // ==========================================================================
  // Markers
  // ==========================================================================

  for (genvar g = 0; g < 4; g++) begin : group_state
    logic        watermark_clk;
    logic [23:0] mark;
    logic        joined;

    mds_clock_gate u_watermark_gate (
      .clk         (clk),
      .enable      (accept_marker && (item_group == 2'(g))),
      .test_enable (scan_en),
      .gated_clk   (watermark_clk)
    );

    always_ff @(posedge watermark_clk or negedge rst_n) begin
      if (!rst_n) begin
        mark <= 24'd0;
      end else begin
        mark <= item_key + 24'd1 - {8'd0, item_offset};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        joined <= 1'b0;
      end else if (accept_marker && (item_group == 2'(g))) begin
        if (item_marker_type == MARKER_START) begin
          joined <= 1'b1;
        end else if (item_marker_type == MARKER_STOP) begin
          joined <= 1'b0;
        end
      end
    end

    assign watermark[g] = mark;
    assign member[g]    = joined;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_applied <= 1'b0;
    end else begin
      marker_applied <= accept_marker;
    end
  end

  // ==========================================================================
  // Operation sequence
  // ==========================================================================
  // Reads in steps 1 to N (survivor, then retired slots). Each read is used two
  // steps later. The event is folded in last, and the write follows. An
  // extend writes the folded value in the step that folds it.

  logic       sram_read;
  logic       sram_write;
  logic       load_survivor;
  logic       fold_read;
  logic       fold_event;
  logic       fold_survivor_event;
  logic [2:0] write_step;

  assign write_step          = (op_regions == 2'd0) ? 3'd1 : (op_regions == 2'd1) ? 3'd3 : 3'({1'b0, op_regions} + 3'd4);
  assign op_last             = (op_step != 3'd0) && (op_step == write_step);
  assign sram_read           = (op_step != 3'd0) && (op_regions != 2'd0) && (op_step <= 3'({1'b0, op_regions}));
  assign sram_write          = op_last;
  assign fold_survivor_event = (op_regions == 2'd1) && (op_step == 3'd3);
  assign load_survivor       = (op_regions[1]) && (op_step == 3'd3);
  assign fold_read           = (op_regions[1]) && (op_step >= 3'd4) && (op_step <= 3'({1'b0, op_regions} + 3'd2));
  assign fold_event          = (op_regions[1]) && (op_step == 3'({1'b0, op_regions} + 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_step <= 3'd0;
    end else if (accept_event) begin
      op_step <= 3'd1;
    end else if (op_last) begin
      op_step <= 3'd0;
    end else if (op_step != 3'd0) begin
      op_step <= op_step + 3'd1;
    end
  end

  // Operation registers
  logic op_clk;

  mds_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (accept_event),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_regions       <= 2'd0;
      op_survivor      <= 8'd0;
      op_retire_first  <= 8'd0;
      op_retire_second <= 8'd0;
      op_start         <= 24'd0;
      op_end           <= 24'd0;
      op_tracks        <= 16'd0;
      op_minimum       <= 5'd0;
      op_trunc         <= 1'b0;
      op_length        <= 9'd0;
    end else begin
      op_regions       <= item_regions;
      op_survivor      <= (item_regions == 2'd0) ? open_pointer[7:0] : item_survivor;
      op_retire_first  <= item_retire_first;
      op_retire_second <= item_retire_second;
      op_start         <= item_start;
      op_end           <= item_end;
      op_tracks        <= 16'd1 << item_track;
      op_minimum       <= item_minimum;
      op_trunc         <= item_trunc;
      op_length        <= item_length;
    end
  end

  // ==========================================================================
  // Region fold
  // ==========================================================================
  // Once a region is saturated its start is kept, so no two positions further
  // apart than its length are compared again.

  logic [23:0] left_start;
  logic [23:0] left_end;
  logic [15:0] left_tracks;
  logic [4:0]  left_minimum;
  logic        left_trunc;
  logic        left_saturated;
  logic [15:0] left_flagged;
  logic [7:0]  left_events;

  logic [23:0] right_start;
  logic [23:0] right_end;
  logic [15:0] right_tracks;
  logic [4:0]  right_minimum;
  logic        right_trunc;
  logic        right_saturated;
  logic [15:0] right_flagged;
  logic [7:0]  right_events;

  logic        right_is_event;
  logic        take_right_start;
  logic        take_right_end;
  logic        span_long;
  logic [16:0] flagged_sum;
  logic [8:0]  events_sum;

  logic [23:0] folded_start;
  logic [23:0] folded_end;
  logic [15:0] folded_tracks;
  logic [4:0]  folded_minimum;
  logic        folded_trunc;
  logic        folded_saturated;
  logic [15:0] folded_flagged;
  logic [7:0]  folded_events;

  // Operands
  always_comb begin
    right_is_event = fold_survivor_event || fold_event;

    if (fold_survivor_event) begin
      left_start     = read_a[63:40];
      left_end       = read_a[39:16];
      left_tracks    = read_a[15:0];
      left_minimum   = read_b[63:59];
      left_trunc     = read_b[58];
      left_saturated = read_b[57];
      left_flagged   = read_b[56:41];
      left_events    = read_b[40:33];
    end else begin
      left_start     = region_start;
      left_end       = region_end;
      left_tracks    = region_tracks;
      left_minimum   = region_minimum;
      left_trunc     = region_trunc;
      left_saturated = region_saturated;
      left_flagged   = region_flagged;
      left_events    = region_events;
    end

    if (right_is_event) begin
      right_start     = op_start;
      right_end       = op_end;
      right_tracks    = op_tracks;
      right_minimum   = op_minimum;
      right_trunc     = op_trunc;
      right_saturated = 1'b0;
      right_flagged   = {7'd0, op_length} + 16'd1;
      right_events    = 8'd1;
    end else begin
      right_start     = read_a[63:40];
      right_end       = read_a[39:16];
      right_tracks    = read_a[15:0];
      right_minimum   = read_b[63:59];
      right_trunc     = read_b[58];
      right_saturated = read_b[57];
      right_flagged   = read_b[56:41];
      right_events    = read_b[40:33];
    end
  end

  // Fold, with the four possible spans checked in parallel
  always_comb begin
    take_right_start = !left_saturated && precedes(right_start, left_start);
    take_right_end   = precedes(left_end, right_end);

    case ({take_right_end, take_right_start})
      2'b00:   span_long = long_span(left_start, left_end);
      2'b01:   span_long = long_span(right_start, left_end);
      2'b10:   span_long = long_span(left_start, right_end);
      default: span_long = long_span(right_start, right_end);
    endcase

    flagged_sum = {1'b0, left_flagged} + {1'b0, right_flagged};
    events_sum  = {1'b0, left_events} + {1'b0, right_events};

    folded_start     = take_right_start ? right_start : left_start;
    folded_end       = take_right_end ? right_end : left_end;
    folded_tracks    = left_tracks | right_tracks;
    folded_minimum   = (right_minimum < left_minimum) ? right_minimum : left_minimum;
    folded_trunc     = left_trunc | right_trunc;
    folded_saturated = left_saturated | right_saturated | span_long;
    folded_flagged   = flagged_sum[16] ? 16'hffff : flagged_sum[15:0];
    folded_events    = events_sum[8] ? 8'hff : events_sum[7:0];
  end

  // Region register
  logic region_clk;
  logic region_load;

  assign region_load = accept_event || load_survivor || fold_read || fold_event || fold_survivor_event;

  mds_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_load),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk or negedge rst_n) begin
    if (!rst_n) begin
      region_start     <= 24'd0;
      region_end       <= 24'd0;
      region_tracks    <= 16'd0;
      region_minimum   <= 5'd0;
      region_trunc     <= 1'b0;
      region_saturated <= 1'b0;
      region_flagged   <= 16'd0;
      region_events    <= 8'd0;
    end else if (accept_event) begin
      region_start     <= item_start;
      region_end       <= item_end;
      region_tracks    <= 16'd1 << item_track;
      region_minimum   <= item_minimum;
      region_trunc     <= item_trunc;
      region_saturated <= 1'b0;
      region_flagged   <= {7'd0, item_length} + 16'd1;
      region_events    <= 8'd1;
    end else if (load_survivor) begin
      region_start     <= read_a[63:40];
      region_end       <= read_a[39:16];
      region_tracks    <= read_a[15:0];
      region_minimum   <= read_b[63:59];
      region_trunc     <= read_b[58];
      region_saturated <= read_b[57];
      region_flagged   <= read_b[56:41];
      region_events    <= read_b[40:33];
    end else begin
      region_start     <= folded_start;
      region_end       <= folded_end;
      region_tracks    <= folded_tracks;
      region_minimum   <= folded_minimum;
      region_trunc     <= folded_trunc;
      region_saturated <= folded_saturated;
      region_flagged   <= folded_flagged;
      region_events    <= folded_events;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  logic close_normal;
  logic close_early;
  logic close_now;
  logic fetch_read;

  assign close_normal = (op_step == 3'd0) && !table_empty && head_closable && !head_refresh
                        && !fetch_busy && !fetch_land && (search_stale == 2'd0) && record_free;

  assign close_early  = (op_step == 3'd0) && table_full && item_valid && !item_marker && (item_regions == 2'd0)
                        && settled && (search_stale == 2'd0) && record_free;

  assign close_now    = close_normal || close_early;
  assign close_strobe = close_now;
  assign fetch_read   = close_now && next_found;

  // Record class
  logic [1:0] record_class;
  logic       is_dropout;
  logic       is_scratch;

  always_comb begin
    is_dropout = (head_track_count >= {1'b0, dropout_tracks}) && ({1'b0, head_length} <= dropout_length);
    is_scratch = (head_track_count <= {1'b0, scratch_tracks}) && ({1'b0, head_length} >= scratch_length);

    if (is_dropout) begin
      record_class = 2'd1;
    end else if (is_scratch) begin
      record_class = 2'd2;
    end else begin
      record_class = 2'd0;
    end
  end

  // Record register
  logic record_clk;

  mds_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= 64'd0;
    end else begin
      record_data <= {record_class, close_early, head_trunc, head_tracks, head_minimum, head_length, head_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (close_now) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  // Early closes are counted a cycle late, to keep the count's adder off
  // the close decision
  logic early_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_taken <= 1'b0;
      early_count <= 32'd0;
    end else begin
      early_taken <= close_early;
      if (early_taken) begin
        early_count <= early_count + 32'd1;
      end
    end
  end

  // Pointers
  logic       open_moves;
  logic [8:0] open_step;
  logic [8:0] close_step;
  logic [8:0] open_next;
  logic [8:0] close_next;

  assign open_moves = accept_event && (item_regions == 2'd0);
  assign open_step  = open_pointer + 9'd1;
  assign close_step = next_found ? {close_pointer[8] ^ (next_slot < close_pointer[7:0]), next_slot} : open_pointer;
  assign open_next  = open_moves ? open_step : open_pointer;
  assign close_next = close_now ? close_step : close_pointer;

  // The full and empty flags are registered, so that the close pointer,
  // which fans out to the whole live table, stays off the close decision.
  // Each is compared for the four pointer moves ahead of the late move
  // selects.
  function automatic logic [1:0] table_flags(input logic [8:0] open, input logic [8:0] close);
    return {(open[7:0] == close[7:0]) && (open[8] != close[8]), open == close};
  endfunction

  logic [1:0] flags_held;
  logic [1:0] flags_opened;
  logic [1:0] flags_closed;
  logic [1:0] flags_both;
  logic [1:0] flags_next;

  assign flags_held   = table_flags(open_pointer, close_pointer);
  assign flags_opened = table_flags(open_step, close_pointer);
  assign flags_closed = table_flags(open_pointer, close_step);
  assign flags_both   = table_flags(open_step, close_step);

  always_comb begin
    case ({open_moves, close_now})
      2'b00:   flags_next = flags_held;
      2'b10:   flags_next = flags_opened;
      2'b01:   flags_next = flags_closed;
      default: flags_next = flags_both;
    endcase
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      open_pointer  <= 9'd0;
      close_pointer <= 9'd0;
      table_empty   <= 1'b1;
      table_full    <= 1'b0;
    end else begin
      open_pointer  <= open_next;
      close_pointer <= close_next;
      table_full    <= flags_next[1];
      table_empty   <= flags_next[0];
    end
  end

  // ==========================================================================
  // Live bits
  // ==========================================================================

  logic       live_set;
  logic       live_clear;
  logic [7:0] clear_slot;

  assign live_set = accept_event && (item_regions == 2'd0);

  always_comb begin
    live_clear = 1'b0;
    clear_slot = close_pointer[7:0];
    if (close_now) begin
      live_clear = 1'b1;
    end else if (accept_event && item_regions[1]) begin
      live_clear = 1'b1;
      clear_slot = item_retire_first;
    end else if ((op_regions == 2'd3) && (op_step == 3'd1)) begin
      live_clear = 1'b1;
      clear_slot = op_retire_second;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      live <= 256'd0;
    end else begin
      if (live_set) begin
        live[open_pointer[7:0]] <= 1'b1;
      end
      if (live_clear) begin
        live[clear_slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Next live slot
  // ==========================================================================
  // Block flags lag the live bits by one cycle, so a result is trusted two
  // cycles after the last change of the live bits or the close pointer.

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      block_live <= 32'd0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        block_live[k] <= |live[8*k +: 8];
      end
    end
  end

  logic [4:0]  pointer_block;
  logic [2:0]  pointer_offset;
  logic [7:0]  own_bits;
  logic [7:0]  own_upper;
  logic [31:0] blocks_upper;
  logic [4:0]  chosen_block;
  logic [7:0]  chosen_bits;
  logic [7:0]  chosen_slot;
  logic [7:0]  search_slot;
  logic        search_found;

  always_comb begin
    pointer_block  = close_pointer[7:3];
    pointer_offset = close_pointer[2:0];
    own_bits       = live[{pointer_block, 3'b000} +: 8];

    for (int i = 0; i < 8; i++) begin
      own_upper[i] = own_bits[i] && (3'(i) > pointer_offset);
    end

    for (int k = 0; k < 32; k++) begin
      blocks_upper[k] = block_live[k] && (5'(k) > pointer_block);
    end

    chosen_block = (blocks_upper != 32'd0) ? first_of_blocks(blocks_upper) : first_of_blocks(block_live);
    chosen_bits  = live[{chosen_block, 3'b000} +: 8];
    chosen_slot  = {chosen_block, first_of_eight(chosen_bits)};

    if (own_upper != 8'd0) begin
      search_slot  = {pointer_block, first_of_eight(own_upper)};
      search_found = 1'b1;
    end else begin
      search_slot  = chosen_slot;
      search_found = (block_live != 32'd0) && (chosen_slot != close_pointer[7:0]);
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      next_slot  <= 8'd0;
      next_found <= 1'b0;
    end else begin
      next_slot  <= search_slot;
      next_found <= search_found;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      search_stale <= 2'd0;
    end else begin
      search_stale <= {search_stale[0], live_set || live_clear || close_now};
    end
  end

  // ==========================================================================
  // Region SRAMs
  // ==========================================================================

  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [63:0] sram_write_a;
  logic [63:0] sram_write_b;
  logic [63:0] sram_read_a;
  // Region B holds its fields in bits 63:33, the rest is written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable  = fetch_read || sram_read || sram_write;
  always_comb begin
    if (fold_survivor_event) begin
      sram_write_a = {folded_start, folded_end, folded_tracks};
      sram_write_b = {folded_minimum, folded_trunc, folded_saturated, folded_flagged, folded_events, 33'd0};
    end else begin
      sram_write_a = {region_start, region_end, region_tracks};
      sram_write_b = {region_minimum, region_trunc, region_saturated, region_flagged, region_events, 33'd0};
    end
  end

  always_comb begin
    if (fetch_read) begin
      sram_addr = next_slot;
    end else if (sram_write || (op_step == 3'd1)) begin
      sram_addr = op_survivor;
    end else if (op_step == 3'd2) begin
      sram_addr = op_retire_first;
    end else begin
      sram_addr = op_retire_second;
    end
  end

  mds_sram_1p u_region_a (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_write_a),
    .read_data  (sram_read_a)
  );

  mds_sram_1p u_region_b (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_write_b),
    .read_data  (sram_read_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      fetch_busy   <= 1'b0;
      fetch_land   <= 1'b0;
      head_refresh <= 1'b0;
    end else begin
      read_issued  <= fetch_read || sram_read;
      fetch_busy   <= fetch_read;
      fetch_land   <= fetch_busy;
      head_refresh <= head_extend;
    end
  end

  // Read registers, one at each macro
  logic read_a_clk;
  logic read_b_clk;

  mds_clock_gate u_read_a_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_a_clk)
  );

  mds_clock_gate u_read_b_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_b_clk)
  );

  always_ff @(posedge read_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a <= 64'd0;
    end else begin
      read_a <= sram_read_a;
    end
  end

  always_ff @(posedge read_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_b <= 31'd0;
    end else begin
      read_b <= sram_read_b[63:33];
    end
  end

  // ==========================================================================
  // Region at the close pointer
  // ==========================================================================
  // Loaded when a fetch lands, and from the region register whenever an
  // operation writes the slot at the close pointer (an open into an empty
  // table, or a survivor that is the oldest region). An extend writes the
  // fold output, so the head takes it from the region register one cycle
  // later, which keeps the fold off the closing test.

  logic        head_load;
  logic        head_from_write;
  logic [23:0] head_next_start;
  logic [23:0] head_next_end;
  logic [15:0] head_next_tracks;
  logic [4:0]  head_next_minimum;
  logic        head_next_trunc;
  logic        head_next_saturated;
  logic [14:0] head_next_span;
  logic [3:0]  group_passed;
  logic [23:0] gap;

  // A close gap of 0 acts as 1, as in the correlator's join test
  assign gap             = (close_gap == 8'd0) ? 24'd1 : {16'd0, close_gap};
  assign head_write      = sram_write && (op_survivor == close_pointer[7:0]);
  assign head_extend     = head_write && fold_survivor_event;
  assign head_from_write = (head_write && !fold_survivor_event) || head_refresh;
  assign head_load       = fetch_land || head_from_write;

  always_comb begin
    if (fetch_land) begin
      head_next_start     = read_a[63:40];
      head_next_end       = read_a[39:16];
      head_next_tracks    = read_a[15:0];
      head_next_minimum   = read_b[63:59];
      head_next_trunc     = read_b[58];
      head_next_saturated = read_b[57];
    end else if (head_from_write) begin
      head_next_start     = region_start;
      head_next_end       = region_end;
      head_next_tracks    = region_tracks;
      head_next_minimum   = region_minimum;
      head_next_trunc     = region_trunc;
      head_next_saturated = region_saturated;
    end else begin
      head_next_start     = head_start;
      head_next_end       = head_end;
      head_next_tracks    = head_tracks;
      head_next_minimum   = head_minimum;
      head_next_trunc     = head_trunc;
      head_next_saturated = head_saturated;
    end

    head_next_span = 15'(head_next_end - head_next_start + 24'd1);

    for (int g = 0; g < 4; g++) begin
      group_passed[g] = !member[g] || precedes(head_next_end + gap, watermark[g]);
    end
  end

  logic head_clk;

  mds_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_start       <= 24'd0;
      head_end         <= 24'd0;
      head_tracks      <= 16'd0;
      head_minimum     <= 5'd0;
      head_trunc       <= 1'b0;
      head_saturated   <= 1'b0;
      head_length      <= 15'd0;
      head_track_count <= 5'd0;
    end else begin
      head_start       <= head_next_start;
      head_end         <= head_next_end;
      head_tracks      <= head_next_tracks;
      head_minimum     <= head_next_minimum;
      head_trunc       <= head_next_trunc;
      head_saturated   <= head_next_saturated;
      head_length      <= head_next_saturated ? LENGTH_LIMIT : head_next_span;
      head_track_count <= track_count(head_next_tracks);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_closable <= 1'b0;
    end else begin
      head_closable <= &group_passed;
    end
  end

endmodule
