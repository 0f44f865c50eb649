// ----------------------------------------------------------------------------
// mds_correlator.sv  Event intake, merge and cross-track join
// ----------------------------------------------------------------------------

module mds_correlator #(
  parameter int INTAKE_STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4*INTAKE_STAGES-1:0] intake_rst_n,
  input  logic [3:0]   head_rst_n,
  input  logic         index_rst_n,
  input  logic         scan_en,
  input  logic [171:0] group_evt_data,
  input  logic [3:0]   group_evt_valid,
  output logic [3:0]   group_evt_ready,
  input  logic [7:0]   close_gap,

  // merged items to the region merger
  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_marker,
  output logic [1:0]   item_group,
  output logic [1:0]   item_marker_type,
  output logic [23:0]  item_key,
  output logic [15:0]  item_offset,
  output logic [1:0]   item_regions,
  output logic [7:0]   item_survivor,
  output logic [7:0]   item_retire_first,
  output logic [7:0]   item_retire_second,
  output logic [3:0]   item_track,
  output logic [23:0]  item_start,
  output logic [23:0]  item_end,
  output logic [8:0]   item_length,
  output logic [4:0]   item_minimum,
  output logic         item_trunc,

  // table state from the region merger
  input  logic [7:0]   open_slot,
  input  logic [7:0]   close_slot,
  input  logic [7:0]   close_step_slot,
  input  logic         close_strobe
);

  // The head buffer holds every word in flight around the credit loop, so a
  // single group can send one word a cycle.
  localparam int BUFFER_DEPTH = 2 * INTAKE_STAGES + 1;
  localparam int CREDITS      = BUFFER_DEPTH + 1;
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);
  localparam int INDEX_BITS   = $clog2(BUFFER_DEPTH);

  localparam logic [1:0] MARKER_START = 2'd2;
  localparam logic [1:0] MARKER_STOP  = 2'd3;

  // The same test as !precedes(limit, start), written as a borrow over
  // 4-bit groups. Synthesis turns the subtraction into a 24-stage ripple,
  // which the join tests cannot afford in the order stage.
  function automatic logic within_limit(input logic [23:0] limit, input logic [23:0] start);
    logic [23:0] start_low;
    logic [23:0] limit_low;
    logic [5:0]  group_below;
    logic [5:0]  group_equal;
    logic        below;
    start_low = {1'b0, start[22:0]};
    limit_low = {1'b0, limit[22:0]};
    for (int i = 0; i < 6; i++) begin
      group_below[i] = start_low[4*i +: 4] < limit_low[4*i +: 4];
      group_equal[i] = start_low[4*i +: 4] == limit_low[4*i +: 4];
    end
    below = 1'b0;
    for (int i = 0; i < 6; i++) begin
      below = group_below[i] || (group_equal[i] && below);
    end
    return (start == limit) || (start[23] ^ limit[23] ^ below);
  endfunction

  // a before b in modulo 2^24 order, the complement of within_limit(a, b)
  // above, which forms the borrow over 4-bit groups. The merge compares six
  // frontier pairs in the cycle before take, and a plain subtraction gave a
  // 24-stage ripple on that path (run t31: -1.70 ns into take after the
  // tree).
  function automatic logic precedes(input logic [23:0] a, input logic [23:0] b);
    return !within_limit(a, b);
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [3:0]        head_valid;
  logic [42:0]       head_word [4];
  logic [23:0]       frontier [4];
  logic [3:0]        take;
  logic [3:0]        member;

  logic              queue_room;
  logic              push;
  logic [42:0]       push_word;
  logic [1:0]        push_group;
  logic [23:0]       push_key;

  // ==========================================================================
  // Intake, one pipeline per group
  // ==========================================================================

  for (genvar g = 0; g < 4; g++) begin : intake
    logic [CREDIT_BITS-1:0]       credits_used;
    logic                         ready;
    logic                         source_take;
    logic [INTAKE_STAGES-1:0]     stage_valid;
    logic [INTAKE_STAGES-1:0]     return_valid;
    logic [42:0]                  stage_word [INTAKE_STAGES];
    logic                         arrive;
    logic [42:0]                  arrive_word;

    logic [42:0]                  buffer_word [BUFFER_DEPTH];
    logic [INDEX_BITS-1:0]        read_index;
    logic [INDEX_BITS-1:0]        write_index;
    logic [INDEX_BITS:0]          buffer_count;
    logic                         buffer_empty;
    logic                         head_open;
    logic                         head_load;
    logic                         buffer_write;
    logic [42:0]                  load_word;
    logic [23:0]                  load_key;
    logic                         near_rst_n;
    logic                         centre_rst_n;

    // Stage 0 stands next to the partition and the head buffer at the centre
    assign near_rst_n   = intake_rst_n[INTAKE_STAGES*g];
    assign centre_rst_n = head_rst_n[g];

    // Credits, next to the partition
    assign source_take        = group_evt_valid[g] && ready;
    assign group_evt_ready[g] = ready;

    logic [CREDIT_BITS-1:0] credits_next;

    assign credits_next = credits_used + CREDIT_BITS'(source_take) - CREDIT_BITS'(return_valid[INTAKE_STAGES-1]);

    always_ff @(posedge clk or negedge near_rst_n) begin
      if (!near_rst_n) begin
        credits_used <= '0;
        ready        <= 1'b0;
      end else begin
        credits_used <= credits_next;
        ready        <= (credits_next != CREDIT_BITS'(CREDITS));
      end
    end

    // Forward and return stages. Forward stage s and return stage
    // INTAKE_STAGES-1-s stand together and share a reset region.
    for (genvar s = 0; s < INTAKE_STAGES; s++) begin : stage
      logic        stage_rst_n;
      logic        stage_clk;
      logic        stage_load;
      logic [42:0] stage_input;
      logic [42:0] word;
      logic        valid;
      logic        returned;
      logic        return_input;

      assign stage_rst_n = intake_rst_n[INTAKE_STAGES*g + s];

      if (s == 0) begin : first
        assign stage_load  = source_take;
        assign stage_input = group_evt_data[43*g +: 43];
      end else begin : later
        assign stage_load  = stage_valid[s-1];
        assign stage_input = stage_word[s-1];
      end

      if (s == INTAKE_STAGES - 1) begin : return_first
        assign return_input = take[g];
      end else begin : return_later
        assign return_input = return_valid[INTAKE_STAGES-2-s];
      end

      always_ff @(posedge clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
          valid    <= 1'b0;
          returned <= 1'b0;
        end else begin
          valid    <= stage_load;
          returned <= return_input;
        end
      end

      assign stage_valid[s]                  = valid;
      assign return_valid[INTAKE_STAGES-1-s] = returned;

      mds_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
          word <= 43'd0;
        end else begin
          word <= stage_input;
        end
      end

      assign stage_word[s] = word;
    end

    assign arrive      = stage_valid[INTAKE_STAGES-1];
    assign arrive_word = stage_word[INTAKE_STAGES-1];

    // Head buffer at the centre
    assign buffer_empty = (buffer_count == '0);
    assign head_open    = !head_valid[g] || take[g];
    assign head_load    = head_open && (!buffer_empty || arrive);
    assign buffer_write = arrive && !(head_open && buffer_empty);
    assign load_word    = buffer_empty ? arrive_word : buffer_word[read_index];
    assign load_key     = load_word[42] ? load_word[39:16] : load_word[39:16] + {15'd0, load_word[15:7]};

    always_ff @(posedge clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        read_index   <= '0;
        write_index  <= '0;
        buffer_count <= '0;
      end else begin
        if (head_load && !buffer_empty) begin
          read_index <= (read_index == INDEX_BITS'(BUFFER_DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        if (buffer_write) begin
          write_index <= (write_index == INDEX_BITS'(BUFFER_DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        buffer_count <= buffer_count + (INDEX_BITS+1)'(buffer_write) - (INDEX_BITS+1)'(head_load && !buffer_empty);
      end
    end

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : entry
      logic        entry_clk;
      logic [42:0] word;

      mds_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (buffer_write && (write_index == INDEX_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge centre_rst_n) begin
        if (!centre_rst_n) begin
          word <= 43'd0;
        end else begin
          word <= arrive_word;
        end
      end

      assign buffer_word[e] = word;
    end

    // Head register
    logic        head_clk;
    logic [42:0] head;
    logic        head_present;
    logic [23:0] head_frontier;
    logic [23:0] marker_key;

    mds_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        head <= 43'd0;
      end else begin
        head <= load_word;
      end
    end

    // The frontier is the head's key, or the last marker key once the head
    // buffer has run empty.
    logic frontier_clk;
    logic marker_clk;
    logic marker_take;

    assign marker_take = take[g] && head[42];

    always_ff @(posedge clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        head_present <= 1'b0;
      end else begin
        head_present <= head_load || (head_present && !take[g]);
      end
    end

    mds_clock_gate u_frontier_gate (
      .clk         (clk),
      .enable      (head_load || take[g]),
      .test_enable (scan_en),
      .gated_clk   (frontier_clk)
    );

    always_ff @(posedge frontier_clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        head_frontier <= 24'd0;
      end else if (head_load) begin
        head_frontier <= load_key;
      end else if (marker_take) begin
        head_frontier <= head_frontier;
      end else begin
        head_frontier <= marker_key;
      end
    end

    mds_clock_gate u_marker_gate (
      .clk         (clk),
      .enable      (marker_take),
      .test_enable (scan_en),
      .gated_clk   (marker_clk)
    );

    always_ff @(posedge marker_clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        marker_key <= 24'd0;
      end else begin
        marker_key <= head_frontier;
      end
    end

    assign head_valid[g] = head_present;
    assign head_word[g]  = head;
    assign frontier[g]   = head_frontier;
  end

  // ==========================================================================
  // Merge order
  // ==========================================================================
  // Group i beats group j (i < j) unless j's frontier is strictly before i's.
  // A member with an empty head buffer still competes with its last marker
  // key, so nothing is taken past a group that may yet send a lower key.

  logic [3:0]      beats [4];
  logic [3:0]      head_marker;
  logic [3:0]      head_start_marker;
  logic [3:0]      outsider;
  logic [3:0]      candidate;
  logic [3:0]      merge_take;
  logic [3:0]      decide;
  logic [3:0]      outsider_take;
  logic            take_any;
  logic [1:0]      taken_group;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = 4'd0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          beats[j][i] = precedes(frontier[j], frontier[i]);
          beats[i][j] = !beats[j][i];
        end
      end
    end

    for (int g = 0; g < 4; g++) begin
      head_marker[g]       = head_word[g][42];
      head_start_marker[g] = head_word[g][42] && (head_word[g][41:40] == MARKER_START);
      outsider[g]          = head_valid[g] && !member[g];
      candidate[g]         = head_valid[g] && member[g];
      merge_take[g]        = candidate[g];
      // A marker head passes an empty member whose last key equals its
      // own (specification 5.3), so members that go idle with one key do
      // not wait on each other. An empty member with a later key, or a
      // higher group and the same key, never blocks; one with an earlier
      // key always does.
      for (int j = 0; j < 4; j++) begin
        if ((j != g) && member[j] && !beats[g][j]
            && !(head_marker[g] && !head_valid[j] && (frontier[j] == frontier[g]))) begin
          merge_take[g] = 1'b0;
        end
      end
    end

    // A group outside the merge is served first, lowest group first
    outsider_take = outsider & ~(outsider - 4'd1);

    if (!queue_room || (take != 4'd0)) begin
      decide = 4'd0;
    end else if (outsider != 4'd0) begin
      decide = outsider_take;
    end else begin
      decide = merge_take;
    end
  end

  // The decision is registered and acts in the next cycle, in which the
  // frontiers that it compared are still those of the decision, so no
  // decision is made then. The merge takes at most one word every two
  // cycles, and the compare no longer shares a cycle with the head load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 4'd0;
    end else begin
      take <= decide;
    end
  end

  assign take_any    = (take != 4'd0);
  assign taken_group = take[3] ? 2'd3 : take[2] ? 2'd2 : take[1] ? 2'd1 : 2'd0;

  // Words of a group outside the merge other than its start marker are dropped
  assign push       = take_any && (member[taken_group] || head_start_marker[taken_group]);
  assign push_word  = head_word[taken_group];
  assign push_group = taken_group;
  assign push_key   = frontier[taken_group];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (take[g] && head_marker[g]) begin
          if (head_word[g][41:40] == MARKER_START) begin
            member[g] <= 1'b1;
          end else if (head_word[g][41:40] == MARKER_STOP) begin
            member[g] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Merged queue
  // ==========================================================================

  // Markers pass through the queue one a cycle while the first event in it
  // is looked up. With six entries the merge runs far enough ahead of the
  // lookup that the markers between two all-track dropouts are queued
  // before the next event is needed, and the lookup does not wait on them.
  localparam int QUEUE_DEPTH = 6;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [42:0]            queue_word [QUEUE_DEPTH];
  logic [1:0]             queue_group [QUEUE_DEPTH];
  logic [23:0]            queue_key [QUEUE_DEPTH];
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [QUEUE_DEPTH-1:0] queue_kept;

  assign queue_room = !queue_valid[QUEUE_DEPTH-1];

  // Entries stay packed from entry 0, and a push fills the first free entry
  always_comb begin
    queue_kept = pop ? (queue_valid >> 1) : queue_valid;
    queue_load = pop ? (queue_valid >> 1) : '0;
    queue_valid_next = queue_kept;
    if (push) begin
      queue_valid_next = {queue_kept[QUEUE_DEPTH-2:0], 1'b1};
      queue_load       = queue_load | (queue_valid_next & ~queue_kept);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : queue
    logic        queue_clk;
    logic        shift;
    logic [42:0] word;
    logic [1:0]  group;
    logic [23:0] key;

    if (q < QUEUE_DEPTH - 1) begin : inner
      assign shift = pop && queue_valid[q+1];
    end else begin : last
      assign shift = 1'b0;
    end

    mds_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        word  <= 43'd0;
        group <= 2'd0;
        key   <= 24'd0;
      end else if (shift) begin
        word  <= queue_word[(q+1) % QUEUE_DEPTH];
        group <= queue_group[(q+1) % QUEUE_DEPTH];
        key   <= queue_key[(q+1) % QUEUE_DEPTH];
      end else begin
        word  <= push_word;
        group <= push_group;
        key   <= push_key;
      end
    end

    assign queue_word[q]  = word;
    assign queue_group[q] = group;
    assign queue_key[q]   = key;
  end

  // ==========================================================================
  // Join lookup
  // ==========================================================================
  // The first event in the queue is looked up while the merger works on
  // earlier items. A close during the lookup leaves it as it is. A normal
  // close takes a region that every member's watermark has passed, which
  // the event cannot join because it starts past its own group's watermark,
  // and an early close comes only for an event that joins no region. Either
  // leaves the age order of the other slots as it was.

  logic [15:0]       index_valid;
  logic [7:0]        index_slot [16];
  logic [15:0]       index_wrap;
  logic [23:0]       index_end [16];
  logic [15:0]       index_cont;

  logic              lookup_valid;
  logic [1:0]        lookup_step;
  logic              lookup_begin;
  logic              lookup_done;
  logic              accept;
  logic              accept_event;

  logic [3:0]        lookup_track;
  logic [23:0]       lookup_start;
  logic [23:0]       lookup_end;
  logic [8:0]        lookup_length;
  logic [4:0]        lookup_minimum;
  logic              lookup_cont;
  logic              lookup_trunc;

  // First event in the queue
  logic [QUEUE_DEPTH-1:0] queue_event;
  logic [QUEUE_BITS-1:0]  lookup_source;
  logic                   event_queued;

  always_comb begin
    lookup_source = '0;
    event_queued  = 1'b0;
    for (int q = QUEUE_DEPTH - 1; q >= 0; q--) begin
      queue_event[q] = queue_valid[q] && !queue_word[q][42];
      if (queue_event[q]) begin
        lookup_source = QUEUE_BITS'(q);
        event_queued  = 1'b1;
      end
    end
  end

  assign lookup_begin  = !lookup_valid && event_queued;
  assign lookup_done   = lookup_valid && (lookup_step == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_step  <= 2'd0;
    end else begin
      if (lookup_begin) begin
        lookup_valid <= 1'b1;
        lookup_step  <= 2'd1;
      end else if (accept_event) begin
        lookup_valid <= 1'b0;
      end else if (lookup_valid && (lookup_step != 2'd2)) begin
        lookup_step <= lookup_step + 2'd1;
      end
    end
  end

  // Event fields
  logic [41:0] source_word;
  logic [1:0]  source_group;
  logic [23:0] source_key;
  logic        fields_clk;

  assign source_word  = queue_word[lookup_source][41:0];
  assign source_group = queue_group[lookup_source];
  assign source_key   = queue_key[lookup_source];

  mds_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (lookup_begin),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_track   <= 4'd0;
      lookup_start   <= 24'd0;
      lookup_end     <= 24'd0;
      lookup_length  <= 9'd0;
      lookup_minimum <= 5'd0;
      lookup_cont    <= 1'b0;
      lookup_trunc   <= 1'b0;
    end else begin
      lookup_track   <= {source_group, source_word[41:40]};
      lookup_start   <= source_word[39:16];
      lookup_end     <= source_key;
      lookup_length  <= source_word[15:7];
      lookup_minimum <= source_word[6:2];
      lookup_cont    <= source_word[1];
      lookup_trunc   <= source_word[0];
    end
  end

  // Row selection
  // The row registers take each row's end, the start less the close gap
  // and less one, the slot compares and the age order, so that the next
  // stage holds only the join compares and the choice of survivor.
  logic [3:0]  row_track;
  logic        rows_load;
  logic        rows_clk;
  logic [23:0] row_lowest;
  logic [23:0] row_before;

  logic [23:0] lowest_end;
  logic [23:0] start_before;
  logic        lower_valid;
  logic [7:0]  lower_slot;
  logic [23:0] lower_end;
  logic        middle_valid;
  logic [7:0]  middle_slot;
  logic [23:0] middle_end;
  logic        middle_cont;
  logic        upper_valid;
  logic [7:0]  upper_slot;
  logic [23:0] upper_end;
  logic        same_lower_middle;
  logic        same_lower_upper;
  logic        same_middle_upper;
  logic        lower_before_middle;
  logic        lower_before_upper;
  logic        middle_before_lower;
  logic        middle_before_upper;

  // A gap of 0 acts as 1, because a cont piece's successor starts one past
  // its end and would otherwise find its region closed. The gap is taken
  // into a local register beside its subtractors, because the ring node's
  // core copy stands across the band (run t7: 3.08 ns of setup missed on
  // that wire). close_gap changes only on a configuration write, so the
  // register only delays a new gap by one core_clk cycle, in step with the
  // region merger's own copy.
  logic [7:0] gap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= 8'd1;
    end else begin
      gap_q <= (close_gap == 8'd0) ? 8'd1 : close_gap;
    end
  end

  // The row track equals the lookup's track, or the first queued event's
  // track, in every cycle that loads the rows. It holds while a lookup runs
  // or an event waits for one, and otherwise takes the track of the word
  // being pushed. Once the looked-up event is taken it moves to the next
  // queued event, or to the word being pushed. The take depends on
  // item_ready, which arrives late from the region merger, so only the take
  // is registered and the track after it is prepared beside the held one.
  logic [3:0] push_track;
  logic [3:0] next_track;
  logic [3:0] held_track;
  logic [3:0] after_track;
  logic       event_taken;

  always_comb begin
    push_track = {push_group, push_word[41:40]};
    next_track = push_track;
    for (int q = QUEUE_DEPTH - 1; q >= 1; q--) begin
      if (queue_event[q]) begin
        next_track = {queue_group[q], queue_word[q][41:40]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_track  <= 4'd0;
      after_track <= 4'd0;
      event_taken <= 1'b0;
    end else begin
      held_track  <= (lookup_valid || event_queued) ? row_track : push_track;
      after_track <= next_track;
      event_taken <= accept_event;
    end
  end

  assign row_track    = event_taken ? after_track : held_track;
  assign rows_load    = lookup_begin;

  // The gap is taken off the start instead of added to every row's end, so
  // the row select carries no adder (run t19e: -1.08 ns from gap_q through
  // the sums and the select into the row limits). The start less the gap,
  // the lowest end that still joins, is formed for every queue entry ahead
  // of the source select. It is loaded with the rows, so both sides of
  // each compare see the same gap. The start less one, which a cont piece's
  // end must equal for the link, is formed in the same way, so the rows
  // carry no incrementer.
  logic [23:0] queue_lowest [QUEUE_DEPTH];
  logic [23:0] queue_before [QUEUE_DEPTH];

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_lowest[q] = queue_word[q][39:16] - {16'd0, gap_q};
      queue_before[q] = queue_word[q][39:16] - 24'd1;
    end
  end

  assign row_lowest = queue_lowest[lookup_source];
  assign row_before = queue_before[lookup_source];

  // The three rows around the track are rows track - 1, track and
  // track + 1 of the index, where row -1 and row 16 read as slot 0. Their
  // sameness and their order by age from the close pointer are formed for
  // every track ahead of the select. A slot's age is its distance after the
  // close pointer, so the ages sort like the slots with a wrap bit on top,
  // set for a slot below the pointer. The index keeps that bit, which takes
  // the age subtraction and the merger's pointer off this stage (run t26:
  // -1.72 ns from close_pointer through the ages into these registers).
  // Entry e of the extended rows is index row e - 1.
  logic [7:0]  slot_ext [18];
  logic [8:0]  rank_ext [18];
  logic        zero_wrap;
  logic [16:0] adjacent_same;
  logic [16:0] adjacent_before;
  logic [16:0] adjacent_after;
  logic [15:0] skip_same;
  logic [15:0] skip_before;

  // Wrap bit of slot 0, which the rows past either end read as, kept like
  // those of the index
  always_ff @(posedge clk or negedge index_rst_n) begin
    if (!index_rst_n) begin
      zero_wrap <= 1'b0;
    end else if (close_strobe) begin
      zero_wrap <= (close_step_slot != 8'd0);
    end
  end

  always_comb begin
    slot_ext[0]  = 8'd0;
    slot_ext[17] = 8'd0;
    rank_ext[0]  = {zero_wrap, 8'd0};
    rank_ext[17] = {zero_wrap, 8'd0};
    for (int r = 0; r < 16; r++) begin
      slot_ext[r + 1] = index_slot[r];
      rank_ext[r + 1] = {index_wrap[r], index_slot[r]};
    end
    // entries e and e + 1: same slot, e older, e + 1 older
    for (int e = 0; e < 17; e++) begin
      adjacent_same[e]   = slot_ext[e] == slot_ext[e + 1];
      adjacent_before[e] = rank_ext[e] < rank_ext[e + 1];
      adjacent_after[e]  = rank_ext[e + 1] < rank_ext[e];
    end
    // entries e and e + 2: same slot, e older
    for (int e = 0; e < 16; e++) begin
      skip_same[e]   = slot_ext[e] == slot_ext[e + 2];
      skip_before[e] = rank_ext[e] < rank_ext[e + 2];
    end
  end

  // The rows are picked for both candidate tracks, the held one and the one
  // after a take, so that the take steers only the last multiplexer into
  // the row registers and the track selects start at registers.
  localparam int ROW_BITS = 107;

  logic [3:0]          candidate_track [2];
  logic [ROW_BITS-1:0] candidate_rows [2];

  assign candidate_track[0] = held_track;
  assign candidate_track[1] = after_track;

  // The six rows around the track's group, from the last track of the
  // group below to the first track of the group above. A row past either
  // end of the index reads as empty.
  logic [5:0]       window_valid [2];
  logic [7:0]       window_slot [2][6];
  logic [23:0]      window_end [2][6];
  logic [5:0]       window_cont [2];

  always_comb begin
    logic [2:0] position;
    logic [4:0] here;
    logic [4:0] next;

    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 6; k++) begin
        window_valid[c][k] = 1'b0;
        window_slot[c][k]  = 8'd0;
        window_end[c][k]   = 24'd0;
        window_cont[c][k]  = 1'b0;
        for (int g = 0; g < 4; g++) begin
          if ((candidate_track[c][3:2] == 2'(g)) && (4 * g + k >= 1) && (4 * g + k <= 16)) begin
            window_valid[c][k] = index_valid[4 * g + k - 1];
            window_slot[c][k]  = index_slot[4 * g + k - 1];
            window_end[c][k]   = index_end[4 * g + k - 1];
            window_cont[c][k]  = index_cont[4 * g + k - 1];
          end
        end
      end

      position = {1'b0, candidate_track[c][1:0]};
      here     = {1'b0, candidate_track[c]};
      next     = here + 5'd1;

      candidate_rows[c] = {window_valid[c][position], window_slot[c][position], window_end[c][position],
                           window_valid[c][position + 3'd1], window_slot[c][position + 3'd1],
                           window_end[c][position + 3'd1], window_cont[c][position + 3'd1],
                           window_valid[c][position + 3'd2], window_slot[c][position + 3'd2],
                           window_end[c][position + 3'd2],
                           adjacent_same[here], skip_same[candidate_track[c]], adjacent_same[next],
                           adjacent_before[here], skip_before[candidate_track[c]],
                           adjacent_after[here], adjacent_before[next]};
    end
  end

  mds_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_load),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_end          <= 24'd0;
      start_before        <= 24'd0;
      lower_valid         <= 1'b0;
      lower_slot          <= 8'd0;
      lower_end           <= 24'd0;
      middle_valid        <= 1'b0;
      middle_slot         <= 8'd0;
      middle_end          <= 24'd0;
      middle_cont         <= 1'b0;
      upper_valid         <= 1'b0;
      upper_slot          <= 8'd0;
      upper_end           <= 24'd0;
      same_lower_middle   <= 1'b0;
      same_lower_upper    <= 1'b0;
      same_middle_upper   <= 1'b0;
      lower_before_middle <= 1'b0;
      lower_before_upper  <= 1'b0;
      middle_before_lower <= 1'b0;
      middle_before_upper <= 1'b0;
    end else begin
      lowest_end          <= row_lowest;
      start_before        <= row_before;
      {lower_valid, lower_slot, lower_end,
       middle_valid, middle_slot, middle_end, middle_cont,
       upper_valid, upper_slot, upper_end,
       same_lower_middle, same_lower_upper, same_middle_upper,
       lower_before_middle, lower_before_upper, middle_before_lower,
       middle_before_upper} <= candidate_rows[event_taken];
    end
  end

  // Join tests: the start less the close gap is not after the row's end, or
  // the track's last piece was cont and this one starts right after it.
  // In modulo 2^24 order this is the start not after the end plus the gap.
  logic join_lower;
  logic join_middle;
  logic join_upper;
  logic middle_linked;

  assign middle_linked = middle_cont && (middle_end == start_before);
  assign join_lower    = lower_valid && within_limit(lower_end, lowest_end);
  assign join_middle   = middle_valid && (middle_linked || within_limit(middle_end, lowest_end));
  assign join_upper    = upper_valid && within_limit(upper_end, lowest_end);

  // Distinct regions, oldest first from the close pointer. The outcome is
  // formed for each of the eight join patterns and picked by the join
  // tests, which arrive last.
  logic [1:0] choice_regions [8];
  logic [7:0] choice_survivor [8];
  logic [7:0] choice_retire_first [8];
  logic [7:0] choice_retire_second [8];
  logic [2:0] joins;
  logic [1:0] order_regions;
  logic [7:0] order_survivor;
  logic [7:0] order_retire_first;
  logic [7:0] order_retire_second;

  always_comb begin
    logic distinct_lower;
    logic distinct_middle;
    logic distinct_upper;
    logic survive_lower;
    logic survive_middle;

    for (int c = 0; c < 8; c++) begin
      distinct_lower  = c[0];
      distinct_middle = c[1] && !(c[0] && same_lower_middle);
      distinct_upper  = c[2] && !(c[0] && same_lower_upper)
                             && !(c[1] && same_middle_upper);

      survive_lower  = distinct_lower && (!distinct_middle || lower_before_middle)
                                      && (!distinct_upper || lower_before_upper);
      survive_middle = distinct_middle && (!distinct_lower || middle_before_lower)
                                       && (!distinct_upper || middle_before_upper);

      choice_regions[c] = 2'({1'b0, distinct_lower} + {1'b0, distinct_middle} + {1'b0, distinct_upper});

      if (survive_lower) begin
        choice_survivor[c] = lower_slot;
      end else if (survive_middle) begin
        choice_survivor[c] = middle_slot;
      end else begin
        choice_survivor[c] = upper_slot;
      end

      // retired regions in track order, as the fold takes them
      if (distinct_lower && !survive_lower) begin
        choice_retire_first[c]  = lower_slot;
        choice_retire_second[c] = (distinct_middle && !survive_middle) ? middle_slot : upper_slot;
      end else if (distinct_middle && !survive_middle) begin
        choice_retire_first[c]  = middle_slot;
        choice_retire_second[c] = upper_slot;
      end else begin
        choice_retire_first[c]  = upper_slot;
        choice_retire_second[c] = upper_slot;
      end
    end
  end

  assign joins               = {join_upper, join_middle, join_lower};
  assign order_regions       = choice_regions[joins];
  assign order_survivor      = choice_survivor[joins];
  assign order_retire_first  = choice_retire_first[joins];
  assign order_retire_second = choice_retire_second[joins];

  logic order_clk;

  mds_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (lookup_valid && (lookup_step == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_regions       <= 2'd0;
      item_survivor      <= 8'd0;
      item_retire_first  <= 8'd0;
      item_retire_second <= 8'd0;
    end else begin
      item_regions       <= order_regions;
      item_survivor      <= order_survivor;
      item_retire_first  <= order_retire_first;
      item_retire_second <= order_retire_second;
    end
  end

  // ==========================================================================
  // Items
  // ==========================================================================

  assign item_marker      = queue_word[0][42];
  assign item_valid       = queue_valid[0] && (item_marker || lookup_done);
  assign item_group       = queue_group[0];
  assign item_marker_type = queue_word[0][41:40];
  assign item_key         = queue_word[0][39:16];
  assign item_offset      = queue_word[0][15:0];
  assign item_track       = lookup_track;
  assign item_start       = lookup_start;
  assign item_end         = lookup_end;
  assign item_length      = lookup_length;
  assign item_minimum     = lookup_minimum;
  assign item_trunc       = lookup_trunc;

  assign accept       = item_valid && item_ready;
  assign accept_event = accept && !item_marker;
  assign pop          = accept;

  // ==========================================================================
  // Track index
  // ==========================================================================
  // On an event the track points to the surviving region with the event's
  // end, and rows of retired regions follow the survivor. A close clears
  // every row that points to the closed slot.

  logic [7:0] survivor_slot;
  logic       survivor_wrap;
  logic       survivor_step_wrap;

  assign survivor_slot      = (item_regions == 2'd0) ? open_slot : item_survivor;
  assign survivor_wrap      = survivor_slot < close_slot;
  assign survivor_step_wrap = survivor_slot < close_step_slot;

  for (genvar r = 0; r < 16; r++) begin : row
    logic        track_hit;
    logic        retire_hit;
    logic        close_hit;
    logic        own_track;
    logic        retired;
    logic        closed;
    logic        pointer_clk;
    logic        last_clk;
    logic        valid;
    logic [7:0]  slot;
    logic        wrap;
    logic        wrap_event;
    logic        wrap_idle;
    logic [23:0] last_end;
    logic        cont;

    assign track_hit  = lookup_track == 4'(r);
    assign retire_hit = index_valid[r] && item_regions[1]
                        && ((index_slot[r] == item_retire_first)
                         || ((item_regions == 2'd3) && (index_slot[r] == item_retire_second)));
    assign close_hit  = index_valid[r] && (index_slot[r] == close_slot);
    assign own_track  = accept_event && track_hit;
    assign retired    = accept_event && retire_hit;
    assign closed     = close_strobe && close_hit;

    // Slot and valid bit; a closed row takes a slot that is never read
    mds_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (own_track || retired || closed),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge index_rst_n) begin
      if (!index_rst_n) begin
        valid <= 1'b0;
        slot  <= 8'd0;
      end else begin
        valid <= own_track || retired;
        slot  <= survivor_slot;
      end
    end

    // Wrap bit, set while the slot is below the close pointer. It is formed
    // from the next slot and the next pointer, and the late event accept and
    // close strobe steer only the last multiplexers. Its reset value holds
    // because the index and the merger's table leave reset in one cycle.
    assign wrap_event = close_strobe ? survivor_step_wrap : survivor_wrap;
    assign wrap_idle  = close_strobe ? (close_hit ? survivor_step_wrap : (slot < close_step_slot)) : wrap;

    always_ff @(posedge clk or negedge index_rst_n) begin
      if (!index_rst_n) begin
        wrap <= 1'b0;
      end else begin
        wrap <= (accept_event && (track_hit || retire_hit)) ? wrap_event : wrap_idle;
      end
    end

    // End and cont flag of the track's last event
    mds_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (own_track),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk or negedge index_rst_n) begin
      if (!index_rst_n) begin
        last_end <= 24'd0;
        cont     <= 1'b0;
      end else begin
        last_end <= lookup_end;
        cont     <= lookup_cont;
      end
    end

    assign index_valid[r] = valid;
    assign index_slot[r]  = slot;
    assign index_wrap[r]  = wrap;
    assign index_end[r]   = last_end;
    assign index_cont[r]  = cont;
  end

endmodule
