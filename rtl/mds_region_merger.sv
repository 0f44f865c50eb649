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

  // issue stage: the event whose slots are being read
  logic              issue_valid;
  logic [1:0]        issue_regions;
  logic [7:0]        issue_survivor;
  logic [7:0]        issue_retire_first;
  logic [7:0]        issue_retire_second;
  logic              issue_forward_survivor;
  logic              issue_forward_retire;
  logic [23:0]       issue_start;
  logic [23:0]       issue_end;
  logic [15:0]       issue_tracks;
  logic [4:0]        issue_minimum;
  logic              issue_trunc;
  logic [15:0]       issue_flagged;

  // fold stage: the event being folded into the region register
  logic              fold_valid;
  logic [1:0]        fold_regions;
  logic [7:0]        fold_survivor;
  logic [7:0]        fold_retire_second;
  logic              fold_forward_retire;
  logic [23:0]       fold_start;
  logic [23:0]       fold_end;
  logic [15:0]       fold_tracks;
  logic [4:0]        fold_minimum;
  logic              fold_trunc;
  logic [15:0]       fold_flagged;

  // write stage: the folded region waits for a cycle without reads
  logic              write_valid;
  logic [7:0]        write_slot;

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
  logic              region_long;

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

  // region at the close pointer
  logic [23:0]       head_start;
  logic [23:0]       head_end;
  logic [15:0]       head_tracks;
  logic [4:0]        head_minimum;
  logic              head_trunc;
  logic [14:0]       head_length;
  logic [4:0]        head_track_count;
  logic              head_closable;
  logic              head_valid;
  logic              head_busy;

  // copy of the write data for the slot at the close pointer
  logic [23:0]       written_start;
  logic [23:0]       written_end;
  logic [15:0]       written_tracks;
  logic [4:0]        written_minimum;
  logic              written_trunc;
  logic              written_saturated;

  // next live slot after the close pointer
  logic [31:0]       block_live;
  logic [7:0]        next_slot;
  logic              next_found;
  logic [1:0]        close_stale;
  logic [1:0]        open_stale;

  logic              fetch_pending;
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
  logic head_write;
  logic accept;
  logic accept_marker;
  logic accept_event;
  logic accept_allowed;
  logic event_ready;
  logic record_free;

  // Events do not wait for due closes. An event never joins a closable
  // region, because its start is past its own group's watermark, so it may
  // pass any close that the markers before it have made due. A start marker
  // or an early close may not, because both depend on which regions are
  // still open.
  assign head_settled = !fetch_busy && !fetch_land && !head_refresh && !fetch_pending
                        && (table_empty || (head_valid && !head_busy && !head_closable));
  assign settled      = head_settled && !marker_applied;

  assign event_ready = accept_allowed && ((item_regions != 2'd0) || !table_full);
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
  // An event is taken at most every third cycle. Its slots are read in the
  // two cycles after it is taken (survivor, then first retired slot), and
  // it is folded into the region register in the three cycles after that.
  // The region is written in the first cycle after its fold in which the
  // next event reads nothing, which is at the latest the first fold step of
  // that event, so the events overlap and the SRAM needs no more than one
  // access a cycle. A merge of three regions reads its second retired slot
  // in its second fold step and folds for five steps, so the next event
  // waits two more cycles.

  logic       retire_second_clear;
  logic       read_survivor;
  logic       read_retire_first;
  logic       read_retire_second;
  logic       issue_second;
  logic       issue_moves;
  logic [2:0] fold_step;
  logic       fold_last;
  logic       write_pending;
  logic       write_pending_next;
  logic       read_next;
  logic       read_survivor_next;
  logic       read_retire_first_next;
  logic       read_retire_second_next;
  logic       op_access;
  logic       forward_survivor;
  logic       forward_retire;
  logic [7:0] survivor_slot;

  // The event in the fold stage writes its survivor after the reads of an
  // event taken now. A slot that it writes is therefore not read: the
  // survivor is taken from the region register as it stands, and a first
  // retired slot is folded in from there.
  assign survivor_slot    = (item_regions == 2'd0) ? open_pointer[7:0] : item_survivor;
  assign forward_survivor = fold_valid && (item_survivor == fold_survivor);
  assign forward_retire   = fold_valid && (item_retire_first == fold_survivor);

  assign issue_moves = issue_valid && issue_second;
  assign fold_last   = fold_valid && (fold_step == ((fold_regions == 2'd3) ? 3'd5 : 3'd3));

  assign read_survivor_next      = accept_event && (item_regions != 2'd0) && !forward_survivor;
  assign read_retire_first_next  = issue_valid && !issue_second && issue_regions[1] && !issue_forward_retire;
  assign read_retire_second_next = fold_valid && (fold_step == 3'd1) && (fold_regions == 2'd3);
  assign read_next               = read_survivor_next || read_retire_first_next || read_retire_second_next;
  assign write_pending_next      = (write_pending && !write_valid) || fold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_allowed      <= 1'b0;
      issue_valid         <= 1'b0;
      issue_second        <= 1'b0;
      fold_valid          <= 1'b0;
      fold_step           <= 3'd0;
      write_pending       <= 1'b0;
      write_valid         <= 1'b0;
      read_survivor       <= 1'b0;
      read_retire_first   <= 1'b0;
      read_retire_second  <= 1'b0;
      retire_second_clear <= 1'b0;
    end else begin
      accept_allowed      <= !accept_event && !(issue_valid && !issue_second)
                             && !(issue_moves && (issue_regions == 2'd3))
                             && !(fold_valid && (fold_regions == 2'd3) && (fold_step == 3'd1));
      issue_valid         <= accept_event || (issue_valid && !issue_second);
      issue_second        <= issue_valid && !issue_second;
      fold_valid          <= issue_moves || (fold_valid && !fold_last);
      if (issue_moves) begin
        fold_step <= 3'd1;
      end else if (fold_valid) begin
        fold_step <= fold_step + 3'd1;
      end
      write_pending       <= write_pending_next;
      write_valid         <= write_pending_next && !read_next;
      read_survivor       <= read_survivor_next;
      read_retire_first   <= read_retire_first_next;
      read_retire_second  <= read_retire_second_next;
      retire_second_clear <= accept_event && (item_regions == 2'd3);
    end
  end

  assign op_access = write_valid || read_survivor || read_retire_first || read_retire_second;

  // Issue stage registers
  logic issue_clk;

  mds_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept_event),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_regions          <= 2'd0;
      issue_survivor         <= 8'd0;
      issue_retire_first     <= 8'd0;
      issue_retire_second    <= 8'd0;
      issue_forward_survivor <= 1'b0;
      issue_forward_retire   <= 1'b0;
      issue_start            <= 24'd0;
      issue_end              <= 24'd0;
      issue_tracks           <= 16'd0;
      issue_minimum          <= 5'd0;
      issue_trunc            <= 1'b0;
      issue_flagged          <= 16'd0;
    end else begin
      issue_regions          <= item_regions;
      issue_survivor         <= survivor_slot;
      issue_retire_first     <= item_retire_first;
      issue_retire_second    <= item_retire_second;
      issue_forward_survivor <= forward_survivor;
      issue_forward_retire   <= forward_retire;
      issue_start            <= item_start;
      issue_end              <= item_end;
      issue_tracks           <= 16'd1 << item_track;
      issue_minimum          <= item_minimum;
      issue_trunc            <= item_trunc;
      issue_flagged          <= {7'd0, item_length} + 16'd1;
    end
  end

  // Fold stage registers
  logic fold_clk;

  mds_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (issue_moves),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_regions          <= 2'd0;
      fold_survivor         <= 8'd0;
      fold_retire_second    <= 8'd0;
      fold_forward_retire   <= 1'b0;
      fold_start            <= 24'd0;
      fold_end              <= 24'd0;
      fold_tracks           <= 16'd0;
      fold_minimum          <= 5'd0;
      fold_trunc            <= 1'b0;
      fold_flagged          <= 16'd0;
    end else begin
      fold_regions          <= issue_regions;
      fold_survivor         <= issue_survivor;
      fold_retire_second    <= issue_retire_second;
      fold_forward_retire   <= issue_forward_retire;
      fold_start            <= issue_start;
      fold_end              <= issue_end;
      fold_tracks           <= issue_tracks;
      fold_minimum          <= issue_minimum;
      fold_trunc            <= issue_trunc;
      fold_flagged          <= issue_flagged;
    end
  end

  // Write stage slot
  logic write_clk;

  mds_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fold_last),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 8'd0;
    end else begin
      write_slot <= fold_survivor;
    end
  end

  // Fold steps, registered from the event that folds in the next cycle
  //   step 1   open: load the event; extend: fold the survivor and the event;
  //            merge: load the survivor, or fold it into a forwarded first
  //            retired region
  //   step 2   merge: fold the first retired region
  //   step 3   merge of two regions: fold the event
  //   step 4   merge of three regions: fold the second retired region
  //   step 5   merge of three regions: fold the event
  logic       load_event;
  logic       load_read;
  logic       fold_read_event;
  logic       fold_region_event;
  logic       fold_region_read;
  logic       fold_swap;
  logic       next_load_event;
  logic       next_load_read;
  logic       next_read_event;
  logic       next_region_event;
  logic       next_region_read;
  logic       next_swap;
  logic [2:0] next_step;

  assign next_step = fold_step + 3'd1;

  always_comb begin
    next_load_event   = 1'b0;
    next_load_read    = 1'b0;
    next_read_event   = 1'b0;
    next_region_event = 1'b0;
    next_region_read  = 1'b0;
    next_swap         = 1'b0;
    if (issue_moves) begin
      if (issue_regions == 2'd0) begin
        next_load_event = 1'b1;
      end else if (issue_regions == 2'd1) begin
        next_read_event   = !issue_forward_survivor;
        next_region_event = issue_forward_survivor;
      end else if (!issue_forward_survivor) begin
        next_load_read   = !issue_forward_retire;
        next_region_read = issue_forward_retire;
        next_swap        = issue_forward_retire;
      end
    end else if (fold_valid && !fold_last) begin
      next_region_read  = ((next_step == 3'd2) && fold_regions[1] && !fold_forward_retire)
                          || ((next_step == 3'd4) && (fold_regions == 2'd3));
      next_region_event = ((next_step == 3'd3) && (fold_regions == 2'd2))
                          || ((next_step == 3'd5) && (fold_regions == 2'd3));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {load_event, load_read, fold_read_event, fold_region_event, fold_region_read, fold_swap} <= 6'd0;
    end else begin
      {load_event, load_read, fold_read_event, fold_region_event, fold_region_read, fold_swap}
        <= {next_load_event, next_load_read, next_read_event, next_region_event, next_region_read, next_swap};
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
  logic        left_long;
  logic        keep_left;
  logic        force_right;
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
  assign event_fields  = {fold_start, fold_end, fold_tracks, fold_minimum, fold_trunc, 1'b0, fold_flagged, 8'd1, 1'b0};

  for (genvar k = 0; k < SLICES; k++) begin : operand_select
    localparam int LOW  = 16 * k;
    localparam int HIGH = 16 * k + 15;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_from_read[k]   <= 1'b0;
        right_from_event[k] <= 1'b0;
      end else begin
        left_from_read[k]   <= next_read_event;
        right_from_event[k] <= next_read_event || next_region_event;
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
  // long. The write takes the checked flag into the slot's flag, so no span
  // is checked on the read data.
  assign read_long   = read_saturated;
  assign region_long = region_saturated || (region_unchecked && long_span(region_start, region_end));

  // A forwarded first retired region stands on the left of the survivor read
  // from the table, so the fold that joins them keeps the start of the right
  // operand when that one is saturated. Both terms are formed ahead of the
  // start compare, which arrives last.
  always_comb begin
    left_long        = left_from_read[1] ? read_long : region_long;
    right_long       = !right_from_event[1] && read_long;
    keep_left        = left_from_read[1] ? read_long : (region_long && !fold_swap);
    force_right      = fold_swap && read_long;
    take_right_start = force_right || (!keep_left && precedes(right_start, left_start));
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
  // Its input is picked by registered one-hot selects, one copy for each
  // slice as for the operands, so no select is formed from two flags. The
  // fold result passes a single multiplexer.
  logic [95:0]       folded_fields;
  logic [95:0]       loaded_fields;
  logic [95:0]       region_next;
  logic [SLICES-1:0] region_from_event;
  logic [SLICES-1:0] region_from_read;
  logic [SLICES-1:0] region_from_fold;
  logic              region_clk;
  logic              region_load;

  assign folded_fields = {folded_start, folded_end, folded_tracks, folded_minimum, folded_trunc,
                          folded_saturated, folded_flagged, folded_events, folded_unchecked};
  assign loaded_fields = {read_a, read_b[63:58], read_saturated, read_b[56:33], 1'b0};

  for (genvar k = 0; k < SLICES; k++) begin : region_select
    localparam int LOW  = 16 * k;
    localparam int HIGH = 16 * k + 15;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        region_from_event[k] <= 1'b0;
        region_from_read[k]  <= 1'b0;
        region_from_fold[k]  <= 1'b0;
      end else begin
        region_from_event[k] <= next_load_event;
        region_from_read[k]  <= next_load_read;
        region_from_fold[k]  <= next_read_event || next_region_event || next_region_read;
      end
    end

    assign region_next[HIGH:LOW] = region_from_fold[k] ? folded_fields[HIGH:LOW]
                                 : (({16{region_from_event[k]}} & event_fields[HIGH:LOW])
                                  | ({16{region_from_read[k]}} & loaded_fields[HIGH:LOW]));
  end

  assign region_load = load_event || load_read || fold_read_event || fold_region_event || fold_region_read;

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
    end else begin
      {region_start, region_end, region_tracks, region_minimum, region_trunc,
       region_saturated, region_flagged, region_events, region_unchecked} <= region_next;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  logic close_normal;
  logic close_early;
  logic close_now;
  logic fetch_read;
  logic search_ready;
  logic retire_blocks;

  // The next live slot is exact two cycles after the close pointer moves.
  // After an open it is exact at once unless no other slot was live, and
  // a slot retired by a merge never needs the wait: the merge's survivor is
  // live and lies between the close pointer and the retired slot, unless it
  // is the region at the close pointer, which is then busy and not closed.
  assign search_ready = (close_stale == 2'd0) && !((open_stale != 2'd0) && !next_found);

  // The live bits have one clear, so a close waits while a merge may retire
  // a slot: in the cycle that takes a merge and in the one after a merge of
  // three regions.
  assign retire_blocks = (accept_allowed && item_valid && !item_marker && item_regions[1]) || retire_second_clear;

  // A region whose slot has a write pending is not closed, so a head read
  // from the table before that write waits for the copy of the write.
  assign close_normal = head_valid && !head_busy && head_closable && !head_refresh && !fetch_busy
                        && !fetch_land && search_ready && !retire_blocks && record_free;

  assign close_early  = table_full && item_valid && !item_marker && (item_regions == 2'd0)
                        && settled && search_ready && !retire_second_clear && record_free;

  assign close_now    = close_normal || close_early;
  assign close_strobe = close_now;

  // The next head is read in the cycle of its close when no operation holds
  // the SRAM in that cycle, and otherwise in the next free cycle
  assign fetch_read   = (close_now && next_found && !op_access) || (fetch_pending && !op_access);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      head_valid    <= 1'b0;
      head_busy     <= 1'b0;
    end else begin
      if (close_now) begin
        fetch_pending <= next_found && op_access;
      end else if (fetch_read || head_refresh) begin
        fetch_pending <= 1'b0;
      end

      if (close_now) begin
        head_valid <= 1'b0;
      end else if (fetch_land || head_refresh) begin
        head_valid <= 1'b1;
      end

      head_busy <= (accept_event && (survivor_slot == close_pointer[7:0]))
                   || (issue_valid && (issue_survivor == close_pointer[7:0]))
                   || (fold_valid && (fold_survivor == close_pointer[7:0]))
                   || (write_pending && !write_valid && (write_slot == close_pointer[7:0]));
    end
  end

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
      clear_slot = issue_retire_second;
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
  // one cycle, and the result is registered, so it lags the live bits and
  // the close pointer by two cycles (see the closing conditions).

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
      close_stale <= 2'd0;
      open_stale  <= 2'd0;
    end else begin
      close_stale <= {close_stale[0], close_now};
      open_stale  <= {open_stale[0], live_set};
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

  logic        sram_write;
  logic        sram_read;
  logic [7:0]  fetch_slot;

  assign sram_write  = write_valid;
  assign sram_read   = read_survivor || read_retire_first || read_retire_second;
  assign sram_enable = op_access || fetch_read;

  // Write data, the region register
  assign sram_write_a = region_fields[95:32];
  assign sram_write_b = {region_fields[31:26], 1'b0, region_fields[24:1], 33'd0};

  // The address is chosen by registered flags alone. A cycle that no
  // operation holds presents the fetch address, which a close uses or not.
  assign fetch_slot = fetch_pending ? close_pointer[7:0] : next_slot;
  assign sram_addr  = ({8{write_valid}} & write_slot)
                    | ({8{read_survivor}} & issue_survivor)
                    | ({8{read_retire_first}} & issue_retire_first)
                    | ({8{read_retire_second}} & fold_retire_second)
                    | ({8{!op_access}} & fetch_slot);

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 8'd0;
    end else begin
      read_slot <= sram_addr;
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
  // Loaded when a fetch lands, and one cycle after a write to the slot at
  // the close pointer. Every write keeps a copy of its data, for the head and
  // for the slot's saturated flag, so the region register is free for the
  // next event in that cycle. The copy wins when both arrive together,
  // because a fetch that lands with it was read before that write.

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

  assign head_write      = sram_write && (write_slot == close_pointer[7:0]);
  assign head_load       = fetch_land || head_refresh;

  // Write data copy, with the saturated flag of the region's span
  logic written_clk;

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
      written_slot      <= 8'd0;
    end else begin
      written_start     <= region_start;
      written_end       <= region_end;
      written_tracks    <= region_tracks;
      written_minimum   <= region_minimum;
      written_trunc     <= region_trunc;
      written_saturated <= region_long;
      written_slot      <= write_slot;
    end
  end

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
      slot_saturated[written_slot] <= written_saturated;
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

  function automatic logic [14:0] region_length(input logic [14:0] first, input logic [14:0] last,
                                                input logic saturated);
    return saturated ? LENGTH_LIMIT : (last - first + 15'd1);
  endfunction

  logic [3:0] group_passed;

  // Each group's test picks the end of the head in the next cycle with its
  // own copies of the head load flags, so that neither these nets nor the
  // flags' nets to the head register need a long buffer chain
  for (genvar g = 0; g < 4; g++) begin : closing
    logic        refresh;
    logic        land;
    logic [23:0] last;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh <= 1'b0;
        land    <= 1'b0;
      end else begin
        refresh <= head_write;
        land    <= fetch_busy;
      end
    end

    assign last            = refresh ? written_end : land ? read_a[39:16] : head_end;
    assign group_passed[g] = !member[g] || group_passed_one(last, watermark[g], watermark_upper_less[g], gap_q);
  end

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
    end else if (head_refresh) begin
      head_start       <= written_start;
      head_end         <= written_end;
      head_tracks      <= written_tracks;
      head_minimum     <= written_minimum;
      head_trunc       <= written_trunc;
      head_length      <= region_length(written_start[14:0], written_end[14:0], written_saturated);
      head_track_count <= track_count(written_tracks);
    end else begin
      head_start       <= read_a[63:40];
      head_end         <= read_a[39:16];
      head_tracks      <= read_a[15:0];
      head_minimum     <= read_b[63:59];
      head_trunc       <= read_b[58];
      head_length      <= region_length(read_a[54:40], read_a[30:16],
                                        read_saturated);
      head_track_count <= track_count(read_a[15:0]);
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
