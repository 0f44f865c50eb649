// ----------------------------------------------------------------------------
// mds_group_port_tb.sv  Partition bench of FIFO words and read port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_group_port_tb;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  // The partition's built survivor depth
  localparam int         SURVIVOR_DEPTH = 12;
  localparam int         LATENCY        = SURVIVOR_DEPTH + 5;
  localparam int         FILL           = 2 * SURVIVOR_DEPTH + 5;
  localparam int         WORD_DEPTH     = 64;

  localparam logic [1:0] PERIODIC       = 2'd0;
  localparam logic [1:0] IDLE           = 2'd1;
  localparam logic [1:0] START          = 2'd2;
  localparam logic [1:0] STOP           = 2'd3;

  localparam int         ITEM_PROCESSED = 'h000;
  localparam int         ITEM_POSITION  = 'h001;
  localparam int         ITEM_DROPPED   = 'h002;
  localparam int         ITEM_WRITTEN   = 'h003;
  localparam int         ITEM_STATUS    = 'h004;

  // ----------------------------------------------------------------------------
  // Ports and clocks
  // ----------------------------------------------------------------------------

  logic        grp_clk = 1'b0;
  logic [23:0] samp_data = '0;
  logic        samp_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [42:0] evt_data;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic        stop_req = 1'b1;
  logic        grp_reset_req = 1'b1;
  logic        stop_ack;
  logic        group_ready;
  logic        stop_done;
  logic [4:0]  cfg_threshold = 5'd0;
  logic [3:0]  cfg_min_len = 4'd2;
  logic        rd_req = 1'b0;
  logic [10:0] rd_addr = '0;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  real grp_half_ns = 3.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      grp_half_ns = period_ns / 2.0;
    end
    #1.1;
    forever begin
      grp_clk = ~grp_clk;
      #(grp_half_ns);
    end
  end

  // core_clk runs at 7.0 ns on its own phase
  initial begin
    #2.9;
    forever begin
      core_clk = ~core_clk;
      #3.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      scan_clk = ~scan_clk;
      #20.0;
    end
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  mds_group dut (
    .grp_clk       (grp_clk),
    .samp_data     (samp_data),
    .samp_valid    (samp_valid),
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .stop_req      (stop_req),
    .grp_reset_req (grp_reset_req),
    .stop_ack      (stop_ack),
    .group_ready   (group_ready),
    .stop_done     (stop_done),
    .cfg_threshold (cfg_threshold),
    .cfg_min_len   (cfg_min_len),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("error: %0.1f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #50000;
    fail("watchdog: run still going after 50 us");
    finish_run();
  end

  // ----------------------------------------------------------------------------
  // Sample bus
  // ----------------------------------------------------------------------------

  // Ideal PR4 samples from random bits, with zero runs cut at two
  logic [1:0] last_bits [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  int         zero_run [4] = '{0, 0, 0, 0};
  int         drive_count = 0;
  longint     bus_count = 0;

  // With fixed_bits set, the bits come from a xorshift register instead of
  // $urandom, so that the event words of the weak runs on track 0 are known
  // ahead. In a weak run the bits alternate in each interleave and the
  // samples sit 5 inside their level of 16, which the detector flags on
  // every sample but the last two, with reliability 6.
  localparam int WEAK_SAMPLES = 12;
  localparam int WEAK_RUNS    = 3;

  bit          fixed_bits = 1'b0;
  logic [31:0] bit_state = '0;
  longint      weak_first [WEAK_RUNS] = '{0, 0, 0};

  function automatic bit weak_position(input longint position);
    for (int i = 0; i < WEAK_RUNS; i++) begin
      if (position >= weak_first[i] && position < weak_first[i] + WEAK_SAMPLES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [23:0] clean_word();
    logic [23:0] word;
    int          bit_value;
    int          level;
    bit          weak_sample;
    word = '0;
    if (fixed_bits) begin
      bit_state ^= bit_state << 13;
      bit_state ^= bit_state >> 17;
      bit_state ^= bit_state << 5;
    end
    for (int t = 0; t < 4; t++) begin
      bit_value = $urandom_range(0, 1);
      weak_sample = fixed_bits && t == 0 && weak_position(bus_count);
      if (fixed_bits) begin
        bit_value = int'(bit_state[t]);
      end
      if (zero_run[t] >= 2 || weak_sample) begin
        bit_value = 1 - last_bits[t][1];
      end
      level = 16 * (bit_value - last_bits[t][1]);
      zero_run[t] = (level == 0) ? zero_run[t] + 1 : 0;
      if (weak_sample) begin
        level = (level > 0) ? level - 5 : level + 5;
      end
      last_bits[t] = {last_bits[t][0], bit_value[0]};
      word[6*t +: 6] = level[5:0];
    end
    return word;
  endfunction

  always @(negedge grp_clk) begin
    if (drive_count > 0) begin
      samp_valid = 1'b1;
      samp_data  = clean_word();
      drive_count--;
    end else begin
      samp_valid = 1'b0;
      samp_data  = '0;
    end
  end

  always @(posedge grp_clk) begin
    if (!rst_n) begin
      bus_count = 0;
    end else if (samp_valid) begin
      bus_count++;
    end
  end

  task automatic drive(input int samples, input int idle_cycles);
    drive_count = samples;
    while (drive_count > 0) begin
      @(posedge grp_clk);
    end
    repeat (idle_cycles) @(posedge grp_clk);
  endtask

  // ----------------------------------------------------------------------------
  // FIFO words
  // ----------------------------------------------------------------------------

  // evt_ready follows ready_wanted at each falling edge, so a word shown
  // there with evt_ready high is taken at the next rising edge.
  logic [42:0] words [WORD_DEPTH];
  int          word_count = 0;
  bit          ready_wanted = 1'b1;

  always @(negedge core_clk) begin
    evt_ready = ready_wanted;
    if (rst_n && evt_valid === 1'b1 && evt_ready) begin
      if (word_count < WORD_DEPTH) begin
        words[word_count] = evt_data;
      end
      word_count++;
    end
  end

  function automatic string word_text(input logic [42:0] word);
    if (!word[42]) begin
      return $sformatf("event of track %0d from %0d", word[41:40], word[39:16]);
    end
    return $sformatf("marker type %0d key %0d offset %0d", word[41:40], word[39:16], word[15:0]);
  endfunction

  logic [42:0] expected [WORD_DEPTH];
  int          expected_count = 0;

  function automatic void expect_marker(input logic [1:0] kind, input longint key, input int offset);
    expected[expected_count] = {1'b1, kind, 24'(key), 16'(offset)};
    expected_count++;
  endfunction

  // Periodic markers of the next steps, step n taking position n. Its output
  // position q is n - LATENCY, examined from step FILL on.
  longint steps = 0;

  function automatic void expect_steps(input longint samples);
    for (longint n = steps; n < steps + samples; n++) begin
      if (n >= FILL && (n - LATENCY) % 32 == 31) begin
        expect_marker(PERIODIC, n - LATENCY, 0);
      end
    end
    steps += samples;
  endfunction

  function automatic longint last_processed();
    return steps - 1 - LATENCY;
  endfunction

  task automatic compare_words(input string what);
    int shown;
    shown = 0;
    for (int i = 0; i < expected_count && i < word_count; i++) begin
      if (words[i] !== expected[i] && shown < 5) begin
        fail($sformatf("%s: word %0d is %s, expected %s", what, i, word_text(words[i]), word_text(expected[i])));
        shown++;
      end
    end
    if (word_count != expected_count) begin
      fail($sformatf("%s: %0d words came out, expected %0d", what, word_count, expected_count));
    end
    $display("%s: %0d FIFO words compared", what, word_count);
  endtask

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------

  task automatic group_read(input int item, output logic [31:0] value);
    logic ack_before;
    int   cycles;
    rd_addr = 11'(item);
    #40;
    ack_before = rd_ack;
    rd_req = ~rd_req;
    cycles = 0;
    while (rd_ack === ack_before && cycles < 20) begin
      @(negedge grp_clk);
      cycles++;
    end
    if (rd_ack === ack_before) begin
      fail($sformatf("read of %h not answered in 20 grp_clk cycles", item));
    end
    value = rd_data;
  endtask

  task automatic expect_read(input int item, input logic [31:0] expected_value, input string what);
    logic [31:0] value;
    group_read(item, value);
    if (value !== expected_value) begin
      fail($sformatf("%s: item %h reads %h, expected %h", what, item, value, expected_value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Group control
  // ----------------------------------------------------------------------------

  // Both levels fall together, as the top's sequencer drops them
  task automatic start_group(input int limit = 100);
    int cycles;
    @(posedge core_clk);
    stop_req      = 1'b0;
    grp_reset_req = 1'b0;
    cycles = 0;
    while (group_ready !== 1'b1 && cycles < limit) begin
      @(posedge grp_clk);
      cycles++;
    end
    if (group_ready !== 1'b1) begin
      fail($sformatf("no group_ready within %0d grp_clk cycles of the start", limit));
    end
  endtask

  task automatic stop_group(input int limit = 100);
    int cycles;
    @(posedge core_clk);
    stop_req = 1'b1;
    cycles = 0;
    while (stop_ack !== 1'b1 && cycles < limit) begin
      @(posedge grp_clk);
      cycles++;
    end
    if (stop_ack !== 1'b1) begin
      fail($sformatf("no stop_ack within %0d grp_clk cycles of the stop", limit));
    end
    @(posedge core_clk);
    grp_reset_req = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  // Threshold 0 flags no sample, so every word is a marker and its key and
  // offset follow from the steps alone.
  task automatic run_ports();
    longint position_read;

    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (8) @(posedge grp_clk);
    if (rd_data !== 32'h0 || evt_valid !== 1'b0) begin
      fail($sformatf("after rst_n: rd_data %h, evt_valid %b", rd_data, evt_valid));
    end

    // start marker at the bus position, 0 here
    start_group();
    expect_marker(START, 0, 1);

    // periodic markers while samples flow, one idle marker per idle stretch
    drive(300, 40);
    expect_steps(300);
    expect_marker(IDLE, last_processed(), 0);
    expect_read(ITEM_STATUS, 32'h1, "running");
    expect_read(ITEM_PROCESSED, 32'(steps), "processed samples");
    position_read = bus_count;
    expect_read(ITEM_POSITION, 32'(position_read), "position");

    drive(100, 20);
    drive(1, 40);
    expect_steps(101);
    expect_marker(IDLE, last_processed(), 0);

    stop_group();
    expect_marker(STOP, last_processed(), 0);
    repeat (20) @(posedge core_clk);
    compare_words("markers of one start, samples, idle stretches and a stop");

    // rd_data still holds the position read while running. rst_n clears it
    // at once, ahead of the next grp_clk edge.
    if (rd_data !== 32'(position_read)) begin
      fail($sformatf("stopped: rd_data %h, the position read was %h", rd_data, position_read));
    end
    @(posedge grp_clk);
    #0.5;
    rst_n = 1'b0;
    #0.5;
    if (rd_data !== 32'h0) begin
      fail($sformatf("rd_data %h 0.5 ns after rst_n fell", rd_data));
    end
    #100;
    rst_n = 1'b1;
    repeat (8) @(posedge grp_clk);
    if (rd_data !== 32'h0 || evt_valid !== 1'b0) begin
      fail($sformatf("after the second rst_n: rd_data %h, evt_valid %b", rd_data, evt_valid));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stop, start and stop with the FIFO full
  // ----------------------------------------------------------------------------

  // evt_ready rises this long after the first stop, whatever the sequence
  // is waiting for, so a group that holds stop_ack or group_ready until its
  // stop marker is written cannot hold the run.
  localparam real READY_DELAY_NS = 3000.0;
  localparam int  SEQUENCE_LIMIT = 1000;
  localparam int  FILL_SAMPLES   = 800;
  localparam int  FULL_SAMPLES   = 100;

  // Start and stop markers in the order they came out. A stop marker that
  // waits for FIFO room may be written after the next start, when q has
  // become that start's position less one, so its key may lie anywhere
  // from the last processed position to there.
  logic [1:0] marker_kind [8];
  longint     marker_low [8];
  longint     marker_high [8];
  int         marker_offset [8];
  int         marker_count = 0;

  function automatic void expect_bracket(input logic [1:0] kind, input longint low, input longint high,
                                         input int offset);
    marker_kind[marker_count]   = kind;
    marker_low[marker_count]    = low;
    marker_high[marker_count]   = high;
    marker_offset[marker_count] = offset;
    marker_count++;
  endfunction

  task automatic compare_start_stop(input string what);
    int count;
    count = 0;
    for (int i = 0; i < word_count && i < WORD_DEPTH; i++) begin
      if (!words[i][42]) begin
        fail($sformatf("%s: word %0d is an %s, threshold 0 flags no sample", what, i, word_text(words[i])));
      end else if (words[i][41:40] == START || words[i][41:40] == STOP) begin
        if (count >= marker_count) begin
          fail($sformatf("%s: word %0d, %s, is one start or stop marker more than expected", what, i,
                         word_text(words[i])));
        end else if (words[i][41:40] != marker_kind[count] || longint'(words[i][39:16]) < marker_low[count]
                     || longint'(words[i][39:16]) > marker_high[count]
                     || int'(words[i][15:0]) != marker_offset[count]) begin
          fail($sformatf("%s: word %0d is %s, expected marker type %0d key %0d to %0d offset %0d", what, i,
                         word_text(words[i]), marker_kind[count], marker_low[count], marker_high[count],
                         marker_offset[count]));
        end
        count++;
      end
    end
    for (int i = count; i < marker_count; i++) begin
      fail($sformatf("%s: marker type %0d key %0d to %0d offset %0d missing after %0d words", what,
                     marker_kind[i], marker_low[i], marker_high[i], marker_offset[i], word_count));
    end
    $display("%s: %0d words, %0d of them start and stop markers", what, word_count, count);
  endtask

  // The group is started, fills its FIFO with markers while evt_ready is
  // low, and is then stopped, started and stopped again. Its three markers
  // of that sequence must follow the FIFO's contents in order.
  task automatic run_stop_full();
    logic [31:0] first_count;
    logic [31:0] value;
    longint      taken;

    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (8) @(posedge grp_clk);
    ready_wanted = 1'b0;
    start_group();
    expect_bracket(START, 0, 0, 1);

    // markers fill the FIFO, whose written count then stands still
    drive(FILL_SAMPLES, 0);
    group_read(ITEM_WRITTEN, first_count);
    drive(FULL_SAMPLES, 40);
    group_read(ITEM_WRITTEN, value);
    taken = FILL_SAMPLES + FULL_SAMPLES;
    $display("stop_full: %0d words written, %0d after %0d more samples", first_count, value, FULL_SAMPLES);
    if (value !== first_count) begin
      fail($sformatf("stop_full: FIFO not full, %0d words written and then %0d", first_count, value));
    end

    // stop, start and stop as the top's sequencer drives them
    fork
      begin
        #(READY_DELAY_NS);
        ready_wanted = 1'b1;
      end
    join_none
    stop_group(SEQUENCE_LIMIT);
    start_group(SEQUENCE_LIMIT);
    // written after the restart, the first stop marker takes key P0
    expect_bracket(STOP, taken - 1 - LATENCY, bus_count, 0);
    expect_bracket(START, bus_count, bus_count, 1);
    stop_group(SEQUENCE_LIMIT);
    expect_bracket(STOP, bus_count - 1, bus_count - 1, 0);
    $display("stop_full: sequence done with evt_ready %b", ready_wanted);

    wait (ready_wanted);
    repeat (200) @(posedge core_clk);
    compare_start_stop("stop_full");
  endtask

  // ----------------------------------------------------------------------------
  // Start right after rst_n
  // ----------------------------------------------------------------------------

  localparam int RESTART_BOUND = 32;
  localparam int FIRST_SAMPLES = 20;

  // stop_req and grp_reset_req stay high through rst_n and fall together
  // delay core_clk edges after it rises, which rises phase_ns after a
  // core_clk edge. The group must become ready within the restart bound,
  // take samples and write its start marker at position 0.
  task automatic reset_start(input int delay, input real phase_ns);
    string       what;
    int          cycles;
    logic [31:0] value;

    what = $sformatf("levels %0d core_clk cycles after rst_n, released %0.1f ns after core_clk", delay, phase_ns);
    stop_req      = 1'b1;
    grp_reset_req = 1'b1;
    rst_n         = 1'b0;
    #100;
    @(posedge core_clk);
    #(phase_ns);
    word_count = 0;
    rst_n = 1'b1;
    repeat (delay) @(posedge core_clk);
    stop_req      = 1'b0;
    grp_reset_req = 1'b0;

    cycles = 0;
    while ((group_ready !== 1'b1 || stop_ack !== 1'b0) && cycles < RESTART_BOUND) begin
      @(posedge grp_clk);
      cycles++;
    end
    if (group_ready !== 1'b1 || stop_ack !== 1'b0) begin
      fail($sformatf("%s: group_ready %b and stop_ack %b %0d grp_clk cycles after the levels fell", what,
                     group_ready, stop_ack, cycles));
      return;
    end
    drive(FIRST_SAMPLES, 4);
    expect_read(ITEM_PROCESSED, 32'(FIRST_SAMPLES), what);
    repeat (10) @(posedge core_clk);
    if (word_count == 0 || words[0] !== {1'b1, START, 24'd0, 16'd1}) begin
      fail($sformatf("%s: first FIFO word %s, expected the start marker at position 0", what,
                     (word_count == 0) ? "missing" : word_text(words[0])));
    end
    $display("%s: ready %0d grp_clk cycles after the levels fell", what, cycles);
  endtask

  task automatic run_reset_start();
    #1;
    for (int delay = 0; delay <= 3; delay++) begin
      for (int phase = 0; phase < 4; phase++) begin
        reset_start(delay, 0.1 + 1.7 * phase);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Slot refill behind a full FIFO
  // ----------------------------------------------------------------------------

  // The clean bits of this seed never flag two adjacent samples (reference
  // model), so the weak runs give the only events.
  localparam logic [31:0] BIT_SEED         = 32'h2545_f491;
  localparam int          REFILL_FILL      = 960;
  localparam int          REFILL_WAIT      = 100;
  localparam int          REFILL_THIRD     = 60;
  localparam int          WEAK_THRESHOLD   = 8;
  localparam int          WEAK_RELIABILITY = 6;

  function automatic logic [42:0] weak_event(input longint first);
    return {1'b0, 2'd0, 24'(first), 9'(WEAK_SAMPLES - 3), 5'(WEAK_RELIABILITY), 1'b0, 1'b0};
  endfunction

  task automatic expect_written(input logic [31:0] expected_value, input string what);
    logic [31:0] value;
    group_read(ITEM_WRITTEN, value);
    if (value !== expected_value) begin
      fail($sformatf("slot_refill: %s, %0d words written, expected %0d", what, value, expected_value));
    end
  endtask

  // Track 0 writes two events into its slot while the FIFO is full. Two
  // words are then read, so the writer puts out the due marker and the
  // first event, and the FIFO is full again. A third event is written into
  // the freed entry while the second still waits. Every event must come out
  // whole and in order, and every marker must hold for the events after it.
  task automatic run_slot_refill();
    logic [31:0] full_count;
    logic [42:0] events [WEAK_RUNS];
    int          event_count;
    int          taken_before;
    longint      key;
    longint      watermark;
    longint      start;

    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (8) @(posedge grp_clk);
    ready_wanted  = 1'b0;
    cfg_threshold = 5'(WEAK_THRESHOLD);
    fixed_bits    = 1'b1;
    bit_state     = BIT_SEED;
    last_bits     = '{2'b00, 2'b00, 2'b00, 2'b00};
    zero_run      = '{0, 0, 0, 0};
    weak_first    = '{REFILL_FILL + 20, REFILL_FILL + 50, REFILL_FILL + REFILL_WAIT + 20};
    start_group();

    // FIFO full of markers, then the first two events in the slot
    drive(REFILL_FILL, 0);
    group_read(ITEM_WRITTEN, full_count);
    drive(REFILL_WAIT, 40);
    expect_written(full_count, "FIFO not full while the first two events end");
    expect_read(ITEM_DROPPED, 32'h0, "slot_refill: two events");

    // two words out, the due marker and the first event in
    @(posedge core_clk);
    taken_before = word_count;
    ready_wanted = 1'b1;
    wait (word_count == taken_before + 2);
    ready_wanted = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_written(full_count + 2, "after two words were read");

    // third event while the second waits
    drive(REFILL_THIRD, 40);
    expect_written(full_count + 2, "FIFO not full while the third event ends");
    expect_read(ITEM_DROPPED, 32'h0, "slot_refill: three events");

    ready_wanted = 1'b1;
    repeat (200) @(posedge core_clk);

    for (int i = 0; i < WEAK_RUNS; i++) begin
      events[i] = weak_event(weak_first[i]);
    end
    event_count = 0;
    for (int i = 0; i < word_count && i < WORD_DEPTH; i++) begin
      if (words[i][42]) begin
        continue;
      end
      if (event_count >= WEAK_RUNS) begin
        fail($sformatf("slot_refill: word %0d, %s, is one event more than expected", i, word_text(words[i])));
      end else if (words[i] !== events[event_count]) begin
        fail($sformatf("slot_refill: word %0d is %s length %0d minimum %0d cont %0d trunc %0d, expected %s",
                       i, word_text(words[i]), words[i][15:7], words[i][6:2], words[i][1], words[i][0],
                       word_text(events[event_count])));
      end
      event_count++;
    end
    if (event_count < WEAK_RUNS) begin
      fail($sformatf("slot_refill: %0d events came out, expected %0d", event_count, WEAK_RUNS));
    end

    // markers against the events after them
    for (int i = 0; i < word_count && i < WORD_DEPTH; i++) begin
      if (!words[i][42]) begin
        continue;
      end
      key       = longint'(words[i][39:16]);
      watermark = key + 1 - longint'(words[i][15:0]);
      for (int j = i + 1; j < word_count && j < WORD_DEPTH; j++) begin
        start = longint'(words[j][39:16]);
        if (!words[j][42] && (start + longint'(words[j][15:7]) < key || start < watermark)) begin
          fail($sformatf("slot_refill: word %0d, %s, comes after word %0d, %s", j, word_text(words[j]), i,
                         word_text(words[i])));
        end
      end
    end
    $display("slot_refill: %0d words, %0d events", word_count, event_count);
  endtask

  initial begin
    string test_name;
    test_name = "ports";
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    if (test_name == "ports") begin
      run_ports();
    end else if (test_name == "stop_full") begin
      run_stop_full();
    end else if (test_name == "reset_start") begin
      run_reset_start();
    end else if (test_name == "slot_refill") begin
      run_slot_refill();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
