// ----------------------------------------------------------------------------
// mds_event_fifo.sv  Event slots, markers and asynchronous event FIFO
// ----------------------------------------------------------------------------

module mds_event_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         scan_en,

  input  logic         examine,
  input  logic [23:0]  position,
  input  logic [3:0]   event_write,
  input  logic [159:0] event_data,
  input  logic [3:0]   piece_open,
  input  logic [95:0]  piece_start,

  input  logic         running,
  input  logic         taken,
  input  logic         start,
  input  logic         flush,
  input  logic [23:0]  bus_position,
  input  logic         stopped,
  output logic         stop_done,

  output logic [42:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  output logic [15:0]  dropped_count,
  output logic [31:0]  written_count
);

  localparam logic [1:0] PERIODIC = 2'd0;
  localparam logic [1:0] IDLE     = 2'd1;
  localparam logic [1:0] START    = 2'd2;
  localparam logic [1:0] STOP     = 2'd3;

  localparam int IDLE_CYCLES = 32;

  logic       fifo_full;
  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_gray_q;
  logic       write_enable;
  logic       write_due;
  logic       write_stop;
  logic       write_start;
  logic       write_slot;
  logic [3:0] take_slot;
  logic       start_pending_q;
  logic       late_stop_q;

  // ----------------------------------------------------------------------------
  // Event slots
  // ----------------------------------------------------------------------------

  // Each slot is a two-entry queue. A full slot whose head the writer takes
  // in this cycle still accepts a new event. Until the start marker is
  // written, new events would overtake it, so they are dropped like events
  // at a full slot.
  logic [3:0]   occupied;
  logic [3:0]   accept;
  logic [3:0]   drop;
  logic [3:0]   read_index;
  logic [7:0]   written;
  logic [159:0] heads;

  for (genvar t = 0; t < 4; t++) begin : g_slot
    logic [1:0]  valid_q;
    logic        write_index_q;
    logic        read_index_q;
    logic [79:0] entries;

    assign occupied[t]   = valid_q != 2'd0;
    assign read_index[t] = read_index_q;
    assign accept[t]     = event_write[t] && (valid_q != 2'b11 || take_slot[t]) && !start_pending_q;
    assign drop[t]       = event_write[t] && !accept[t];
    assign written[2*t]   = accept[t] && !write_index_q;
    assign written[2*t+1] = accept[t] && write_index_q;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        valid_q       <= '0;
        write_index_q <= 1'b0;
        read_index_q  <= 1'b0;
      end else begin
        valid_q       <= (valid_q & ~({1'b0, take_slot[t]} << read_index_q)) | written[2*t +: 2];
        write_index_q <= write_index_q ^ accept[t];
        read_index_q  <= read_index_q ^ take_slot[t];
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic        entry_clk;
      logic [39:0] entry_q;

      mds_clock_gate u_entry_gate (
        .clk         (write_clk),
        .enable      (written[2*t+k] || !write_rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= event_data[40*t +: 40];
        end
      end

      assign entries[40*k +: 40] = entry_q;
    end

    assign heads[40*t +: 40] = read_index_q ? entries[79:40] : entries[39:0];
  end

  // ----------------------------------------------------------------------------
  // Entry age
  // ----------------------------------------------------------------------------

  // Events reach the slots in the order of their ends, except that in one
  // step a piece ended by an unflagged sample ends one before a segment cut.
  // For each pair of tracks i < j, bit 2a+b is set when entry a of track i
  // ends no later than entry b of track j. Within a track the read index
  // points at the older entry.
  // Pairs 0 to 5 are tracks (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam logic [11:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [23:0] age_q;
  logic [23:0] age_next;
  logic [3:0]  cut;
  logic [3:0]  older [4];
  logic [3:0]  oldest;

  for (genvar t = 0; t < 4; t++) begin : g_cut
    assign cut[t] = event_data[40*t+1];
  end

  always_comb begin
    age_next = age_q;
    for (int p = 0; p < 6; p++) begin
      for (int e = 0; e < 4; e++) begin
        logic low_written;
        logic high_written;
        low_written  = written[2*PAIR_LOW[2*p +: 2] + e/2];
        high_written = written[2*PAIR_HIGH[2*p +: 2] + e%2];
        if (low_written && high_written) begin
          age_next[4*p+e] = !cut[PAIR_LOW[2*p +: 2]] || cut[PAIR_HIGH[2*p +: 2]];
        end else if (high_written) begin
          age_next[4*p+e] = 1'b1;
        end else if (low_written) begin
          age_next[4*p+e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      age_q <= '0;
    end else begin
      age_q <= age_next;
    end
  end

  // older[i][j]: the head of track i ends no later than the head of track j
  for (genvar p = 0; p < 6; p++) begin : g_pair
    localparam int LOW  = int'(PAIR_LOW[2*p +: 2]);
    localparam int HIGH = int'(PAIR_HIGH[2*p +: 2]);
    logic [3:0] pair_age;
    logic       head_age;

    assign pair_age         = age_q[4*p +: 4];
    assign head_age         = pair_age[{read_index[LOW], read_index[HIGH]}];
    assign older[LOW][HIGH] = head_age;
    assign older[HIGH][LOW] = !head_age;
  end

  for (genvar i = 0; i < 4; i++) begin : g_self
    assign older[i][i] = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Processed position and start key
  // ----------------------------------------------------------------------------

  // When the group becomes ready the start key takes the bus position P0 and
  // keeps it until the start marker is written, however late that is. The
  // processed position is P0 - 1 until the first sample after the fill.
  logic        processed_clk;
  logic        start_clk;
  logic [23:0] processed_q;
  logic [23:0] start_key_q;

  mds_clock_gate u_processed_gate (
    .clk         (write_clk),
    .enable      (examine || start || !write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (processed_clk)
  );

  always_ff @(posedge processed_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      processed_q <= '0;
    end else begin
      processed_q <= start ? bus_position - 24'd1 : position;
    end
  end

  mds_clock_gate u_start_gate (
    .clk         (write_clk),
    .enable      (start || !write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      start_key_q <= '0;
    end else begin
      start_key_q <= bus_position;
    end
  end

  // ----------------------------------------------------------------------------
  // Marker requests
  // ----------------------------------------------------------------------------

  // An idle marker is due once in each stretch of 32 or more running cycles
  // without a taken sample.
  logic [5:0] idle_q;
  logic       idle_due;
  logic       periodic_due;
  logic       due_q;
  logic       due_idle_q;
  logic       stop_pending_q;
  logic       collapse;

  // A stop whose flush comes while a start marker waits is kept apart and
  // written after that start marker. A further restart while both still
  // wait drops that run's start and stop markers, since the run wrote no
  // event, and its start marker takes the new key.
  assign collapse = start && start_pending_q && !write_start;

  assign periodic_due = examine && (&position[4:0]);
  assign idle_due     = running && !taken && idle_q == 6'(IDLE_CYCLES - 1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      idle_q          <= '0;
      due_q           <= 1'b0;
      due_idle_q      <= 1'b0;
      stop_pending_q  <= 1'b0;
      late_stop_q     <= 1'b0;
      start_pending_q <= 1'b0;
    end else begin
      if (!running || taken) begin
        idle_q <= '0;
      end else if (idle_q != 6'(IDLE_CYCLES)) begin
        idle_q <= idle_q + 6'd1;
      end

      if (periodic_due || idle_due) begin
        due_q      <= 1'b1;
        due_idle_q <= !periodic_due;
      end else if (write_due) begin
        due_q <= 1'b0;
      end

      stop_pending_q  <= (flush && (!start_pending_q || write_start)) ||
                         (stop_pending_q && !write_stop) ||
                         (late_stop_q && write_start);
      late_stop_q     <= ((flush && start_pending_q) || late_stop_q) && !write_start && !collapse;
      start_pending_q <= start || (start_pending_q && !write_start);
    end
  end

  // ----------------------------------------------------------------------------
  // Writer choice
  // ----------------------------------------------------------------------------

  // A due marker goes first, then the stop marker once every slot is empty,
  // then the start marker, then the slot whose head ends first. Events reach
  // the slots in the order of their ends, so the heads are taken in that
  // order and the group's events leave it in the order of their ends
  // (specification 4.5), however many entries the slots hold.
  logic [1:0] chosen;

  assign write_due   = !fifo_full && due_q && !start_pending_q;
  assign write_stop  = !fifo_full && !write_due && stop_pending_q && occupied == 4'd0;
  assign write_start = !fifo_full && !write_due && !stop_pending_q && start_pending_q;
  assign write_slot  = !fifo_full && !write_due && !write_stop && !write_start && occupied != 4'd0;

  assign write_enable = write_due || write_stop || write_start || write_slot;

  // The entry age order is total, so exactly one occupied head is the
  // oldest whenever a slot is occupied (see the oldest heads below).
  always_comb begin
    chosen = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (oldest[i]) begin
        chosen = 2'(i);
      end
    end
  end

  assign take_slot = write_slot ? (4'd1 << chosen) : 4'd0;

  // ----------------------------------------------------------------------------
  // Marker key
  // ----------------------------------------------------------------------------

  // The oldest head has the lowest end of all held events. Its start and
  // length are staged, and the end is added in the write cycle.
  logic [23:0] oldest_start;
  logic [8:0]  oldest_length;
  logic [23:0] key_base;
  logic [8:0]  key_length;

  for (genvar i = 0; i < 4; i++) begin : g_oldest
    assign oldest[i] = occupied[i] && (&(~occupied | older[i]));
  end

  always_comb begin
    oldest_start  = '0;
    oldest_length = '0;
    for (int i = 0; i < 4; i++) begin
      if (oldest[i]) begin
        oldest_start  = oldest_start  | heads[40*i+16 +: 24];
        oldest_length = oldest_length | heads[40*i+7 +: 9];
      end
    end
  end

  assign key_base   = (occupied != 4'd0) ? oldest_start : processed_q;
  assign key_length = (occupied != 4'd0) ? oldest_length : 9'd0;

  // ----------------------------------------------------------------------------
  // Marker watermark
  // ----------------------------------------------------------------------------

  // Each track bounds the watermark by its head entry, else its open piece.
  // They never need comparing, because held events lie before the piece
  // that follows them, in the order they were written. Across tracks, a is
  // not after b when (b - a) mod 2^24 is below 2^23, and ties go to the
  // lower track.
  logic [23:0] bound [4];
  logic [3:0]  bounded;
  logic [3:0]  lowest;
  logic [15:0] watermark;

  for (genvar t = 0; t < 4; t++) begin : g_bound
    assign bound[t]   = occupied[t] ? heads[40*t+16 +: 24] : piece_start[24*t +: 24];
    assign bounded[t] = occupied[t] || piece_open[t];
  end

  for (genvar i = 0; i < 4; i++) begin : g_lowest
    logic [3:0] beats;

    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (j > i) begin : g_later
        assign beats[j] = !bounded[j] || (bound[j] - bound[i]) < 24'h800000;
      end else if (j < i) begin : g_earlier
        assign beats[j] = !bounded[j] || (bound[i] - bound[j]) >= 24'h800000;
      end else begin : g_self
        assign beats[j] = 1'b1;
      end
    end

    assign lowest[i] = bounded[i] && (&beats);
  end

  always_comb begin
    watermark = '0;
    for (int t = 0; t < 4; t++) begin
      if (lowest[t]) begin
        watermark = watermark | bound[t][15:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO word
  // ----------------------------------------------------------------------------

  // The writer's choice and the marker terms are staged for one cycle, and
  // the word enters the FIFO storage from the stage, so the slot and
  // watermark logic does not reach the 16 storage words.
  logic [1:0]  marker_type;
  logic [42:0] word;
  logic        computed;

  always_comb begin
    if (write_stop) begin
      marker_type = STOP;
    end else if (due_idle_q) begin
      marker_type = IDLE;
    end else begin
      marker_type = PERIODIC;
    end
  end

  // A stop marker still pending at the restart is written with the start
  // key, so that keys never go back across the restart.
  always_comb begin
    computed = 1'b0;
    if (write_slot) begin
      word = {1'b0, chosen, heads[40*chosen +: 40]};
    end else if (write_start) begin
      word = {1'b1, START, start_key_q, 16'd1};
    end else if (write_stop && start_pending_q) begin
      word = {1'b1, STOP, start_key_q, 16'd0};
    end else begin
      word     = {1'b1, marker_type, key_base, watermark};
      computed = 1'b1;
    end
  end

  logic        stage_clk;
  logic        stage_valid_q;
  logic        stage_computed_q;
  logic        stage_bounded_q;
  logic [3:0]  stage_index_q;
  logic [42:0] stage_word_q;
  logic [8:0]  stage_length_q;

  mds_clock_gate u_stage_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= write_enable;
    end
  end

  // Staged terms are used only with the stage valid bit and need no reset
  always_ff @(posedge stage_clk) begin
    stage_computed_q <= computed;
    stage_bounded_q  <= bounded != 4'd0;
    stage_index_q    <= write_pointer_q[3:0];
    stage_word_q     <= word;
    stage_length_q   <= key_length;
  end

  // key = oldest end or processed position, offset = key + 1 - watermark,
  // at most a few hundred, where no bound gives a watermark of key + 1
  logic [23:0] key;
  logic [15:0] offset;
  logic [42:0] stored_word;

  assign key    = stage_word_q[39:16] + {15'd0, stage_length_q};
  assign offset = stage_bounded_q ? key[15:0] + ~stage_word_q[15:0] + 16'd2 : 16'd0;

  assign stored_word = stage_computed_q ? {stage_word_q[42:40], key, offset} : stage_word_q;

  // ----------------------------------------------------------------------------
  // FIFO write side
  // ----------------------------------------------------------------------------

  // The full test takes the pointer of the choice, and the Gray pointer that
  // crosses follows one cycle later with the stored word.
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic [42:0] memory [16];

  assign write_pointer_next = write_pointer_q + 5'd1;
  assign write_gray         = write_pointer_q ^ (write_pointer_q >> 1);
  assign fifo_full          = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else begin
      write_gray_q <= write_gray;
      if (write_enable) begin
        write_pointer_q <= write_pointer_next;
      end
    end
  end

  mds_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  // Storage words are written before they become visible and need no reset
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        word_clk;
    logic [42:0] data_q;

    mds_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (stage_valid_q && stage_index_q == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= stored_word;
    end

    assign memory[i] = data_q;
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  logic        written_clk;
  logic [31:0] written_q;

  mds_clock_gate u_written_gate (
    .clk         (write_clk),
    .enable      (write_enable || !write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= written_q + 32'd1;
    end
  end

  // Drops are registered and counted one cycle later, to keep the slot
  // decision away from the counter.
  logic        dropped_clk;
  logic [3:0]  drop_q;
  logic [15:0] dropped_q;
  logic [2:0]  drop_count;
  logic [16:0] dropped_sum;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_q <= '0;
    end else begin
      drop_q <= drop;
    end
  end

  assign drop_count  = {2'd0, drop_q[0]} + {2'd0, drop_q[1]} + {2'd0, drop_q[2]} + {2'd0, drop_q[3]};
  assign dropped_sum = {1'b0, dropped_q} + {14'd0, drop_count};

  mds_clock_gate u_dropped_gate (
    .clk         (write_clk),
    .enable      ((drop_q != 4'd0 && dropped_q != 16'hFFFF) || !write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Stop done
  // ----------------------------------------------------------------------------

  // High once the stopped group owes no marker and the last word has left
  // the stage, so the read side can drain it with grp_clk stopped
  logic stop_done_q;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      stop_done_q <= 1'b1;
    end else begin
      stop_done_q <= stopped && !stop_pending_q && !late_stop_q && !start_pending_q && !stage_valid_q;
    end
  end

  assign stop_done     = stop_done_q;
  assign written_count = written_q;
  assign dropped_count = dropped_q;

  // ----------------------------------------------------------------------------
  // FIFO read side
  // ----------------------------------------------------------------------------

  // The head is a register, so evt_data and evt_valid leave the block from
  // flops. It always holds the storage word at the read pointer, loaded from
  // the pointer itself while empty and from the one after it while full, so
  // evt_ready only chooses between the load and the hold. A storage word is
  // stable once the synchronized write pointer shows it, and the word and
  // the valid bit are loaded at that same edge.
  logic [4:0]  read_pointer_q;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray_next;
  logic [4:0]  write_gray_sync;
  logic        head_valid_q;
  logic [42:0] head_q;
  logic        consume;
  logic        next_shown;
  logic        head_shown;
  logic [3:0]  head_index_q;

  mds_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  assign consume           = head_valid_q && evt_ready;
  assign read_pointer_next = read_pointer_q + 5'd1;
  assign read_gray_next    = read_pointer_next ^ (read_pointer_next >> 1);
  assign next_shown        = read_gray_next != write_gray_sync;
  assign head_shown        = head_valid_q || read_gray_q != write_gray_sync;

  // The storage index of the next load is kept in its own register, one
  // past the read pointer while the head is valid, so that the read mux is
  // selected straight from flops.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
      head_valid_q   <= 1'b0;
      head_index_q   <= '0;
    end else if (consume) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_gray_next;
      head_valid_q   <= next_shown;
      head_index_q   <= next_shown ? read_pointer_q[3:0] + 4'd2 : read_pointer_next[3:0];
    end else begin
      head_valid_q   <= head_shown;
      head_index_q   <= head_shown ? read_pointer_next[3:0] : read_pointer_q[3:0];
    end
  end

  // Head word, like the storage, without reset
  always_ff @(posedge read_clk) begin
    if (consume || !head_valid_q) begin
      head_q <= memory[head_index_q];
    end
  end

  assign evt_valid = head_valid_q;
  assign evt_data  = head_q;

endmodule
