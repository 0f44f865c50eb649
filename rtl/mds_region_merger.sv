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
  output logic [7:0]  close_step_slot,
  output logic        close_strobe,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,
  output logic [31:0] early_count
);

  localparam logic [1:0]  MARKER_START = 2'd2;
  localparam logic [1:0]  MARKER_STOP  = 2'd3;
  localparam logic [14:0] LENGTH_LIMIT = 15'd32767;

  // Prefix forms of the sum and the compare for the fold and the closing
  // test. The mapper relaxes every cone of the module towards its slowest
  // path, turning plain adders and compares into ripple chains, and keeps
  // part of the depth of these forms. A deep cone anywhere in the module
  // therefore also slows the fold and the closing test.
  function automatic logic [24:0] prefix_sum(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] half_sum;
    logic [23:0] generate_next;
    logic [23:0] propagate_next;
    half_sum          = a ^ b;
    generate_bits     = a & b;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (half_sum[0] & carry_in);
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 24; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return {generate_bits[23], half_sum ^ {generate_bits[22:0], carry_in}};
  endfunction

  // Less-than and equal of two 23-bit values, as a tree of bit pairs
  function automatic logic [1:0] compare_low(input logic [22:0] a, input logic [22:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    logic [31:0] less_next;
    logic [31:0] equal_next;
    less  = {9'd0, ~a & b};
    equal = {9'h1ff, ~(a ^ b)};
    for (int width = 16; width >= 1; width = width / 2) begin
      less_next  = 32'd0;
      equal_next = 32'd0;
      for (int i = 0; i < width; i++) begin
        less_next[i]  = less[2*i + 1] | (equal[2*i + 1] & less[2*i]);
        equal_next[i] = equal[2*i + 1] & equal[2*i];
      end
      less  = less_next;
      equal = equal_next;
    end
    return {less[0], equal[0]};
  endfunction

  // a is before b when (b - a) mod 2^24 lies in 1 .. 2^23-1
  function automatic logic precedes(input logic [23:0] a, input logic [23:0] b);
    logic [1:0] low;
    logic       same_top;
    low      = compare_low(b[22:0], a[22:0]);
    same_top = a[23] == b[23];
    return !(same_top && low[0]) && (same_top ? !low[1] : low[1]);
  endfunction

  // Bits where a + 1 and b disagree, in 15 and in 9 bits, without a carry
  // chain. The carry that b needs into each bit must be the one that a
  // produces below it.
  function automatic logic [14:0] increment_misses(input logic [14:0] a, input logic [14:0] b);
    return (a ^ b) ^ {a[13:0] & ~b[13:0], 1'b1};
  endfunction

  function automatic logic [8:0] increment_misses_upper(input logic [8:0] a, input logic [8:0] b);
    return (a ^ b) ^ {a[7:0] & ~b[7:0], 1'b1};
  endfunction

  // The span last - first reaches 32,767 when its upper nine bits are not
  // zero or its lower fifteen are all ones. Both are tested on the halves of
  // the operands, so no borrow runs through all 24 bits.
  function automatic logic long_span(input logic [23:0] first, input logic [23:0] last);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] lower;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       upper_same;
    logic       upper_next;
    logic       lower_full;
    lower      = compare_low({8'd0, last[14:0]}, {8'd0, first[14:0]});
    upper_same = last[23:15] == first[23:15];
    upper_next = increment_misses_upper(first[23:15], last[23:15]) == 9'd0;
    lower_full = increment_misses(last[14:0], first[14:0]) == 15'd0;
    return (lower[1] ? !upper_next : !upper_same) || lower_full;
  endfunction

  function automatic logic [4:0] track_count(input logic [15:0] tracks);
    logic [4:0] count;
    count = 5'd0;
    for (int t = 0; t < 16; t++) begin
      count = count + {4'd0, tracks[t]};
    end
    return count;
  endfunction

  // Lowest set bit, as a tree of pairs. Every node takes its lower half when
  // that holds a set bit or the upper half holds none, so no set bit gives 0.
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [7:0] found;
    logic [2:0] index [8];
    found = bits;
    for (int i = 0; i < 8; i++) begin
      index[i] = 3'd0;
    end
    for (int level = 0; level < 3; level++) begin
      for (int i = 0; i < (4 >> level); i++) begin
        index[i] = (found[2*i] || !found[2*i + 1]) ? index[2*i] : (index[2*i + 1] | (3'd1 << level));
        found[i] = found[2*i] || found[2*i + 1];
      end
    end
    return index[0];
  endfunction

  // Lowest set block and its first live slot, as a tree of pairs
  function automatic logic [7:0] first_slot(input logic [31:0] blocks, input logic [95:0] firsts);
    logic [31:0] found;
    logic [7:0]  slot [32];
    found = blocks;
    for (int k = 0; k < 32; k++) begin
      slot[k] = {5'(k), firsts[3*k +: 3]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        slot[i]  = (found[2*i] || !found[2*i + 1]) ? slot[2*i] : slot[2*i + 1];
        found[i] = found[2*i] || found[2*i + 1];
      end
    end
    return slot[0];
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // group membership and watermarks, in merged order
  logic [3:0]        member;
  logic [23:0]       watermark [4];
  logic [15:0]       watermark_upper_less [4];
  logic              marker_applied;

  // table pointers, with a wrap bit
  logic [8:0]        open_pointer;
  logic [8:0]        close_pointer;
  logic [255:0]      live;
  logic              table_empty;
  logic              table_full;

  // operation in progress
  logic [2:0]        op_step;
  logic              op_idle;
  logic              op_first;
  logic              op_second;
  logic              retire_second_clear;
  logic [1:0]        op_regions;
  logic [7:0]        op_survivor;
  logic [7:0]        op_retire_first;
  logic [7:0]        op_retire_second;
  logic [23:0]       op_start;
  logic [23:0]       op_end;
  logic [15:0]       op_tracks;
  logic [4:0]        op_minimum;
  logic              op_trunc;
  logic [15:0]       op_flagged;
  logic              op_at_head;

  // region being built, also the SRAM write data
  logic [23:0]       region_start;
  logic [23:0]       region_end;
  logic [15:0]       region_tracks;
  logic [4:0]        region_minimum;
  logic              region_trunc;
  logic              region_saturated;
  logic [15:0]       region_flagged;
  logic [7:0]        region_events;
  logic              region_unchecked;

  // read data registered at the macros, with the slot's saturated flag
  logic [63:0]       read_a;
  // bit 57 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:33]      read_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              read_issued;
  logic [7:0]        read_slot;
  logic              read_saturated;

  // saturated flag of each slot, set one cycle after the slot is written
  logic [255:0]      slot_saturated;
  logic [7:0]        written_slot;
  logic              written_fresh;
  logic              written_long;

  // region at the close pointer
  logic [23:0]       head_start;
  logic [23:0]       head_end;
  logic [15:0]       head_tracks;
  logic [4:0]        head_minimum;
  logic              head_trunc;
  logic [14:0]       head_length;
  logic [4:0]        head_track_count;
  logic              head_closable;

  // copy of the write data for the slot at the close pointer
  logic [23:0]       written_start;
  logic [23:0]       written_end;
  logic [15:0]       written_tracks;
  logic [4:0]        written_minimum;
  logic              written_trunc;
  logic              written_saturated;
  logic              written_unchecked;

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

  assign op_free     = op_idle || op_last;
  assign event_ready = op_free && head_settled && ((item_regions != 2'd0) || !table_full);
  assign item_ready  = item_marker ? ((item_marker_type != MARKER_START) || settled) : event_ready;

  assign accept        = item_valid && item_ready;
  assign accept_marker = accept && item_marker;
  assign accept_event  = accept && !item_marker;

  assign record_free = !record_valid || record_ready;

  // ==========================================================================
  // Markers
  // ==========================================================================

  // Each group also keeps the upper part of its watermark less one, for the
  // closing test
  logic [23:0] marker_mark;
  logic [15:0] marker_upper_less;

  assign marker_mark       = item_key + 24'd1 - {8'd0, item_offset};
  assign marker_upper_less = 16'((item_key + 24'hffff01 - {8'd0, item_offset}) >> 8);

  for (genvar g = 0; g < 4; g++) begin : group_state
    logic        watermark_clk;
    logic [23:0] mark;
    logic [15:0] upper_less;
    logic        joined;

    mds_clock_gate u_watermark_gate (
      .clk         (clk),
      .enable      (accept_marker && (item_group == 2'(g))),
      .test_enable (scan_en),
      .gated_clk   (watermark_clk)
    );

    always_ff @(posedge watermark_clk or negedge rst_n) begin
      if (!rst_n) begin
        mark       <= 24'd0;
        upper_less <= 16'hffff;
      end else begin
        mark       <= marker_mark;
        upper_less <= marker_upper_less;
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

    assign watermark[g]            = mark;
    assign watermark_upper_less[g] = upper_less;
    assign member[g]               = joined;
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

  // Step decode, registered from the next step so that the operand selects
  // and the SRAM controls leave flip-flops
  function automatic logic [9:0] step_decode(input logic [2:0] step, input logic [1:0] regions);
    logic [2:0] write_step;
    logic       last;
    write_step = (regions == 2'd0) ? 3'd1 : (regions == 2'd1) ? 3'd3 : 3'({1'b0, regions} + 3'd4);
    last       = (step != 3'd0) && (step == write_step);
    return {step == 3'd0,
            step == 3'd1,
            step == 3'd2,
            last,
            (step != 3'd0) && (regions != 2'd0) && (step <= 3'({1'b0, regions})),
            (regions == 2'd1) && (step == 3'd3),
            regions[1] && (step == 3'd3),
            regions[1] && (step >= 3'd4) && (step <= 3'({1'b0, regions} + 3'd2)),
            regions[1] && (step == 3'({1'b0, regions} + 3'd3)),
            (regions == 2'd3) && (step == 3'd1)};
  endfunction

  localparam int FLAG_FOLD_SURVIVOR = 4;
  localparam int FLAG_FOLD_EVENT    = 1;

  logic [2:0] step_advance;
  logic [9:0] flags_accept;
  logic [9:0] flags_advance;
  logic [9:0] step_next;

  assign step_advance  = (op_idle || op_last) ? 3'd0 : op_step + 3'd1;
  assign flags_accept  = step_decode(3'd1, item_regions);
  assign flags_advance = step_decode(step_advance, op_regions);
  assign step_next     = accept_event ? flags_accept : flags_advance;
  assign sram_write    = op_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_step <= 3'd0;
      {op_idle, op_first, op_second, op_last, sram_read, fold_survivor_event,
       load_survivor, fold_read, fold_event, retire_second_clear} <= 10'b10_0000_0000;
    end else begin
      op_step <= accept_event ? 3'd1 : step_advance;
      {op_idle, op_first, op_second, op_last, sram_read, fold_survivor_event,
       load_survivor, fold_read, fold_event, retire_second_clear} <= step_next;
    end
  end

  // Operation registers
  // The close pointer cannot move while an operation runs, because a close
  // waits for an idle sequence and excludes an accept. The survivor is
  // compared with it once, at the accept, to keep the compare off the head
  // load.
  logic       op_clk;
  logic [7:0] survivor_slot;

  assign survivor_slot = (item_regions == 2'd0) ? open_pointer[7:0] : item_survivor;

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
      op_flagged       <= 16'd0;
      op_at_head       <= 1'b1;
    end else begin
      op_regions       <= item_regions;
      op_survivor      <= survivor_slot;
      op_retire_first  <= item_retire_first;
      op_retire_second <= item_retire_second;
      op_start         <= item_start;
      op_end           <= item_end;
      op_tracks        <= 16'd1 << item_track;
      op_minimum       <= item_minimum;
      op_trunc         <= item_trunc;
      op_flagged       <= {7'd0, item_length} + 16'd1;
      op_at_head       <= survivor_slot == close_pointer[7:0];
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
  logic [15:0] left_flagged;
  logic [7:0]  left_events;

  logic [23:0] right_start;
  logic [23:0] right_end;
  logic [15:0] right_tracks;
  logic [4:0]  right_minimum;
  logic        right_trunc;
  logic [15:0] right_flagged;
  logic [7:0]  right_events;

  logic        read_long;
  logic        region_long;
  logic        left_long;
  logic        right_long;
  logic        take_right_start;
  logic        take_right_end;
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
  logic        folded_unchecked;

  // Operands
  // Each select drives a 16-bit slice of the fields from its own flip-flop,
  // so that no select net needs a long buffer chain ahead of the fold. The
  // keep attribute stops the synthesis from merging the copies.
  localparam int SLICES = 6;

  logic [95:0]       region_fields;
  logic [95:0]       read_fields;
  logic [95:0]       event_fields;
  // The flags of the operands are not selected here, see the fold
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0]       left_fields;
  logic [95:0]       right_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0] left_from_read;
  logic [SLICES-1:0] right_from_event;

  assign region_fields = {region_start, region_end, region_tracks, region_minimum, region_trunc,
                          region_saturated, region_flagged, region_events, region_unchecked};
  assign read_fields   = {read_a, read_b[63:58], 1'b0, read_b[56:33], 1'b0};
  assign event_fields  = {op_start, op_end, op_tracks, op_minimum, op_trunc, 1'b0, op_flagged, 8'd1, 1'b0};

  for (genvar k = 0; k < SLICES; k++) begin : operand_select
    localparam int LOW  = 16 * k;
    localparam int HIGH = 16 * k + 15;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_from_read[k]   <= 1'b0;
        right_from_event[k] <= 1'b0;
      end else begin
        left_from_read[k]   <= step_next[FLAG_FOLD_SURVIVOR];
        right_from_event[k] <= step_next[FLAG_FOLD_SURVIVOR] || step_next[FLAG_FOLD_EVENT];
      end
    end

    assign left_fields[HIGH:LOW]  = left_from_read[k] ? read_fields[HIGH:LOW] : region_fields[HIGH:LOW];
    assign right_fields[HIGH:LOW] = right_from_event[k] ? event_fields[HIGH:LOW] : read_fields[HIGH:LOW];
  end

  assign {left_start, left_end, left_tracks, left_minimum, left_trunc} = left_fields[95:26];
  assign {left_flagged, left_events}                                 = left_fields[24:1];
  assign {right_start, right_end, right_tracks, right_minimum, right_trunc} = right_fields[95:26];
  assign {right_flagged, right_events}                                      = right_fields[24:1];

  // Fold
  // The span of the folded region is not checked in the fold. Its start and
  // end are kept, so the check is made when the region is next used: it is
  // saturated when its flag is set, or when it is unchecked and its span is
  // long. A region read from the table comes with its slot's flag, which is
  // checked in the cycle after each write, so no span is checked on the
  // read data.
  assign read_long   = read_saturated;
  assign region_long = region_saturated || (region_unchecked && long_span(region_start, region_end));

  always_comb begin
    left_long        = left_from_read[1] ? read_long : region_long;
    right_long       = !right_from_event[1] && read_long;
    take_right_start = !left_long && precedes(right_start, left_start);
    take_right_end   = precedes(left_end, right_end);

    flagged_sum = 17'(prefix_sum({8'd0, left_flagged}, {8'd0, right_flagged}, 1'b0));
    events_sum  = 9'(prefix_sum({16'd0, left_events}, {16'd0, right_events}, 1'b0));

    folded_start     = take_right_start ? right_start : left_start;
    folded_end       = take_right_end ? right_end : left_end;
    folded_tracks    = left_tracks | right_tracks;
    folded_minimum   = (right_minimum < left_minimum) ? right_minimum : left_minimum;
    folded_trunc     = left_trunc | right_trunc;
    folded_saturated = left_long | right_long;
    folded_flagged   = flagged_sum[16] ? 16'hffff : flagged_sum[15:0];
    folded_events    = events_sum[8] ? 8'hff : events_sum[7:0];
    folded_unchecked = 1'b1;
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
      region_unchecked <= 1'b0;
    end else if (accept_event) begin
      region_start     <= item_start;
      region_end       <= item_end;
      region_tracks    <= 16'd1 << item_track;
      region_minimum   <= item_minimum;
      region_trunc     <= item_trunc;
      region_saturated <= 1'b0;
      region_flagged   <= {7'd0, item_length} + 16'd1;
      region_events    <= 8'd1;
      region_unchecked <= 1'b0;
    end else if (load_survivor) begin
      region_start     <= read_a[63:40];
      region_end       <= read_a[39:16];
      region_tracks    <= read_a[15:0];
      region_minimum   <= read_b[63:59];
      region_trunc     <= read_b[58];
      region_saturated <= read_saturated;
      region_flagged   <= read_b[56:41];
      region_events    <= read_b[40:33];
      region_unchecked <= 1'b0;
    end else begin
      region_start     <= folded_start;
      region_end       <= folded_end;
      region_tracks    <= folded_tracks;
      region_minimum   <= folded_minimum;
      region_trunc     <= folded_trunc;
      region_saturated <= folded_saturated;
      region_flagged   <= folded_flagged;
      region_events    <= folded_events;
      region_unchecked <= folded_unchecked;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  logic close_normal;
  logic close_early;
  logic close_now;
  logic fetch_read;

  assign close_normal = op_idle && !table_empty && head_closable && !head_refresh
                        && !fetch_busy && !fetch_land && (search_stale == 2'd0) && record_free;

  assign close_early  = op_idle && table_full && item_valid && !item_marker && (item_regions == 2'd0)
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
  // the close decision. The upper half steps on a flag that is set when the
  // lower half reaches all ones, so no carry runs through all 32 bits.
  logic early_taken;
  logic early_lower_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_taken      <= 1'b0;
      early_lower_full <= 1'b0;
      early_count      <= 32'd0;
    end else begin
      early_taken <= close_early;
      if (early_taken) begin
        early_lower_full  <= early_count[15:0] == 16'hfffe;
        early_count[15:0] <= early_count[15:0] + 16'd1;
        if (early_lower_full) begin
          early_count[31:16] <= early_count[31:16] + 16'd1;
        end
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

  assign close_step_slot = close_step[7:0];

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
    end else if (retire_second_clear) begin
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
  // Block flags and the first live slot of each block lag the live bits by
  // one cycle. A close, the only user of the result, waits for two cycles
  // after the last change of the live bits or the close pointer, so by then
  // the lagged copies match the live bits and the result is exact.

  logic [95:0] block_first;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      block_live  <= 32'd0;
      block_first <= 96'd0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        block_live[k]         <= |live[8*k +: 8];
        block_first[3*k +: 3] <= first_of_eight(live[8*k +: 8]);
      end
    end
  end

  logic [4:0]  pointer_block;
  logic [2:0]  pointer_offset;
  logic [7:0]  own_bits;
  logic [7:0]  own_upper;
  logic [31:0] blocks_upper;
  logic [31:0] blocks_other;
  logic [2:0]  own_first;
  logic [7:0]  search_slot;
  logic        search_found;

  // The slot found in another block can never be the close pointer, so the
  // compare with it is split into a test on the other blocks and one on the
  // pointer's own block, and neither waits for the chosen block.
  always_comb begin
    pointer_block  = close_pointer[7:3];
    pointer_offset = close_pointer[2:0];
    own_bits       = live[{pointer_block, 3'b000} +: 8];
    own_first      = block_first[3*pointer_block +: 3];

    for (int i = 0; i < 8; i++) begin
      own_upper[i] = own_bits[i] && (3'(i) > pointer_offset);
    end

    for (int k = 0; k < 32; k++) begin
      blocks_upper[k] = block_live[k] && (5'(k) > pointer_block);
      blocks_other[k] = block_live[k] && (5'(k) != pointer_block);
    end

    if (own_upper != 8'd0) begin
      search_slot  = {pointer_block, first_of_eight(own_upper)};
      search_found = 1'b1;
    end else begin
      search_slot  = (blocks_upper != 32'd0) ? first_slot(blocks_upper, block_first) : first_slot(block_live, block_first);
      search_found = (blocks_other != 32'd0) || (block_live[pointer_block] && (own_first != pointer_offset));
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
  // Region B holds its fields in bits 63:58 and 56:33, the rest is written
  // as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable  = fetch_read || sram_read || sram_write;

  // Write data, the fold output for an extend
  logic [95:0]       folded_fields;
  // The flags are held in flops, not in the table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0]       write_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0] write_folded;

  // The counts of an extend are summed from the read data and the event
  // alone, without the operand selects, so that the sum can be placed beside
  // region B. In that step they equal the folded counts.
  logic [16:0] extend_flagged_sum;
  logic [8:0]  extend_events_sum;
  logic [15:0] extend_flagged;
  logic [7:0]  extend_events;

  assign extend_flagged_sum = 17'(prefix_sum({8'd0, read_b[56:41]}, {8'd0, op_flagged}, 1'b0));
  assign extend_events_sum  = {1'b0, read_b[40:33]} + 9'd1;
  assign extend_flagged     = extend_flagged_sum[16] ? 16'hffff : extend_flagged_sum[15:0];
  assign extend_events      = extend_events_sum[8] ? 8'hff : extend_events_sum[7:0];

  assign folded_fields = {folded_start, folded_end, folded_tracks, folded_minimum, folded_trunc,
                          folded_saturated, extend_flagged, extend_events, folded_unchecked};

  for (genvar k = 0; k < SLICES; k++) begin : write_select
    localparam int LOW  = 16 * k;
    localparam int HIGH = 16 * k + 15;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_folded[k] <= 1'b0;
      end else begin
        write_folded[k] <= step_next[FLAG_FOLD_SURVIVOR];
      end
    end

    assign write_fields[HIGH:LOW] = write_folded[k] ? folded_fields[HIGH:LOW] : region_fields[HIGH:LOW];
  end

  assign sram_write_a = write_fields[95:32];
  assign sram_write_b = {write_fields[31:26], 1'b0, write_fields[24:1], 33'd0};

  always_comb begin
    if (fetch_read) begin
      sram_addr = next_slot;
    end else if (sram_write || op_first) begin
      sram_addr = op_survivor;
    end else if (op_second) begin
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
      head_refresh <= head_write;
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

  // Saturated flag of the slot read, looked up in the cycle after the read
  // is issued so that it lands with the read data. A write is checked by the
  // end of the next cycle, and a read is issued at least one cycle after the
  // last write to its slot, so the flag always belongs to the data read.
  // The slot register takes the address that a read would use in every
  // cycle, a fetch when idle and the step's slot otherwise, so the close
  // decision stays off it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 8'd0;
    end else if (op_idle) begin
      read_slot <= next_slot;
    end else if (op_first) begin
      read_slot <= op_survivor;
    end else if (op_second) begin
      read_slot <= op_retire_first;
    end else begin
      read_slot <= op_retire_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_saturated <= 1'b0;
    end else if (read_issued) begin
      read_saturated <= slot_saturated[read_slot];
    end
  end

  // ==========================================================================
  // Region at the close pointer
  // ==========================================================================
  // Loaded when a fetch lands, and one cycle after an operation writes the
  // slot at the close pointer (an open into an empty table, or a survivor
  // that is the oldest region). Every write keeps a copy of its data, for the
  // head and for the slot's saturated flag, so the fold stays off the closing
  // test and the region register is free for the next event in that step.

  logic        head_load;

  // A close gap of 0 acts as 1, as in the correlator's join test. As there,
  // the gap is taken into a local register beside the closing test, one
  // core_clk cycle after the ring node's copy (run t7: 2.24 ns of setup
  // missed on that wire); close_gap changes only on a configuration write.
  logic [7:0] gap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= 8'd1;
    end else begin
      gap_q <= (close_gap == 8'd0) ? 8'd1 : close_gap;
    end
  end

  assign head_write      = sram_write && op_at_head;
  assign head_load       = fetch_land || head_refresh;

  // Write data copy
  // The copy has its own operand select, so that it can be placed beside the
  // fold rather than at the end of the write data wires to region B.
  logic        written_clk;
  logic        written_folded;
  logic [71:0] written_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_folded <= 1'b0;
    end else begin
      written_folded <= step_next[FLAG_FOLD_SURVIVOR];
    end
  end

  assign written_fields = written_folded ? {folded_fields[95:25], folded_unchecked}
                                         : {region_fields[95:25], region_unchecked};

  mds_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (sram_write),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_start     <= 24'd0;
      written_end       <= 24'd0;
      written_tracks    <= 16'd0;
      written_minimum   <= 5'd0;
      written_trunc     <= 1'b0;
      written_saturated <= 1'b0;
      written_unchecked <= 1'b0;
      written_slot      <= 8'd0;
    end else begin
      written_start     <= written_fields[71:48];
      written_end       <= written_fields[47:24];
      written_tracks    <= written_fields[23:8];
      written_minimum   <= written_fields[7:3];
      written_trunc     <= written_fields[2];
      written_saturated <= written_fields[1];
      written_unchecked <= written_fields[0];
      written_slot      <= op_survivor;
    end
  end

  // Saturated flag of each slot, from the span of the copy
  assign written_long = written_saturated || (written_unchecked && long_span(written_start, written_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_fresh <= 1'b0;
    end else begin
      written_fresh <= sram_write;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      slot_saturated <= 256'd0;
    end else if (written_fresh) begin
      slot_saturated[written_slot] <= written_long;
    end
  end

  // Closing test
  // The end plus the gap must precede the watermark, that is the end must
  // precede the watermark less the gap. Only the lower byte of the watermark
  // is reduced by the gap. Its borrow picks the compare of the upper parts
  // with the watermark or with its upper part less one, both registers, so
  // no borrow runs from the gap through the compare.
  function automatic logic group_passed_one(input logic [23:0] last, input logic [23:0] mark,
                                            input logic [15:0] upper_less, input logic [7:0] gap);
    logic [8:0] lower;
    logic [1:0] upper_held;
    logic [1:0] upper_less_one;
    logic [1:0] upper;
    logic [1:0] low;
    logic       top;
    logic       less;
    logic       equal;
    logic       same_top;
    lower          = {1'b0, mark[7:0]} - {1'b0, gap};
    upper_held     = compare_low({8'd0, mark[22:8]}, {8'd0, last[22:8]});
    upper_less_one = compare_low({8'd0, upper_less[14:0]}, {8'd0, last[22:8]});
    low            = compare_low({15'd0, lower[7:0]}, {15'd0, last[7:0]});
    upper          = lower[8] ? upper_less_one : upper_held;
    top            = lower[8] ? upper_less[15] : mark[23];
    less           = upper[1] || (upper[0] && low[1]);
    equal          = upper[0] && low[0];
    same_top       = last[23] == top;
    return !(same_top && equal) && (same_top ? !less : less);
  endfunction

  function automatic logic [3:0] groups_passed(input logic [23:0] last, input logic [3:0] members,
                                               input logic [7:0] gap);
    logic [3:0] passed;
    for (int g = 0; g < 4; g++) begin
      passed[g] = !members[g] || group_passed_one(last, watermark[g], watermark_upper_less[g], gap);
    end
    return passed;
  endfunction

  function automatic logic [14:0] region_length(input logic [14:0] first, input logic [14:0] last,
                                                input logic saturated);
    return saturated ? LENGTH_LIMIT : (last - first + 15'd1);
  endfunction

  logic [23:0] closing_end;
  logic [3:0]  group_passed;

  // end of the region at the head in the next cycle
  assign closing_end    = fetch_land ? read_a[39:16] : head_refresh ? written_end : head_end;
  assign group_passed   = groups_passed(closing_end, member, gap_q);

  // Head register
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
      head_length      <= 15'd0;
      head_track_count <= 5'd0;
    end else if (fetch_land) begin
      head_start       <= read_a[63:40];
      head_end         <= read_a[39:16];
      head_tracks      <= read_a[15:0];
      head_minimum     <= read_b[63:59];
      head_trunc       <= read_b[58];
      head_length      <= region_length(read_a[54:40], read_a[30:16],
                                        read_saturated);
      head_track_count <= track_count(read_a[15:0]);
    end else begin
      head_start       <= written_start;
      head_end         <= written_end;
      head_tracks      <= written_tracks;
      head_minimum     <= written_minimum;
      head_trunc       <= written_trunc;
      head_length      <= region_length(written_start[14:0], written_end[14:0], written_long);
      head_track_count <= track_count(written_tracks);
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
