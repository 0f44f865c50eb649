// ----------------------------------------------------------------------------
// mds_defect_log_tb.sv  Defect log unit testbench, unrelated clocks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mds_defect_log_tb;

  // ----------------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------------

  // The ring period is slightly off 40 ns so that the phase between the two
  // clocks drifts through every value during a run
  localparam real CORE_HALF = 3.5;
  localparam real RING_HALF = 20.037;

  logic core_clk;
  logic ring_clk;
  logic rst_n;

  initial begin
    core_clk = 1'b0;
    #0.4;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #5.9;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic        log_write;
  logic [63:0] log_data;
  logic        hold;
  logic        capture;
  logic        consume;
  logic        loaded;
  logic [63:0] entry_data;
  logic [8:0]  unread;
  logic [15:0] overrun_count;
  logic        overrun;

  mds_defect_log dut (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (1'b0),
    .log_write     (log_write),
    .log_data      (log_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (rst_n),
    .hold          (hold),
    .capture       (capture),
    .consume       (consume),
    .loaded        (loaded),
    .entry_data    (entry_data),
    .unread        (unread),
    .overrun_count (overrun_count),
    .overrun       (overrun)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Record writer
  // ----------------------------------------------------------------------------

  // Record n carries n in its high word and ~n in its low word
  int written;

  function automatic logic [63:0] record(input int n);
    return {32'(n), ~32'(n)};
  endfunction

  task automatic write_records(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      log_write = 1'b1;
      log_data  = record(written);
      written++;
      @(negedge core_clk);
      log_write = 1'b0;
      log_data  = '0;
      repeat (spacing - 1) @(negedge core_clk);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Port collision monitor
  // ----------------------------------------------------------------------------

  // At every port B read the entry read must differ from the one port A
  // writes, and must have been written and not yet overwritten.
  int         collisions;
  int         max_distance;
  int         overrun_pulses;
  logic [8:0] distance;

  assign distance = dut.write_address_q - dut.read_count_q;

  always @(posedge ring_clk) begin
    if (dut.fetch) begin
      if (distance < 9'd1 || distance > 9'd255) begin
        collisions <= collisions + 1;
      end
      if (int'(distance) > max_distance) begin
        max_distance <= int'(distance);
      end
    end
    if (overrun) begin
      overrun_pulses <= overrun_pulses + 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring reader
  // ----------------------------------------------------------------------------

  // One LOG_DATA_HI frame: the log is held from byte 1, the value is taken
  // at byte 2 and the entry is consumed at byte 5, and the next frame starts
  // after an idle cycle. A frame that starts with an unread entry must find
  // it loaded at byte 2, even while a burst overruns the window.
  int          next_expected;
  int          reads;
  int          empty_reads;
  int          missed_reads;
  int          order_errors;
  int          data_errors;
  int          prefetch_misses;
  logic [15:0] overrun_seen;

  task automatic read_frame(output bit got, output int number);
    logic [63:0] value;
    bit          was_loaded;
    bit          was_unread;
    @(negedge ring_clk);
    was_unread = (unread != 9'd0);
    @(negedge ring_clk);
    hold = 1'b1;
    @(negedge ring_clk);
    capture = 1'b1;
    @(posedge ring_clk);
    was_loaded = loaded;
    value      = loaded ? entry_data : 64'd0;
    @(negedge ring_clk);
    capture = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    consume = 1'b1;
    @(negedge ring_clk);
    consume = 1'b0;
    hold    = 1'b0;
    @(negedge ring_clk);
    got    = was_loaded;
    if (was_unread && !was_loaded) begin
      missed_reads++;
    end
    number = int'(value[63:32]);
    if (was_loaded) begin
      if (value[31:0] != ~value[63:32]) begin
        data_errors++;
      end
    end else if (value != 64'd0) begin
      data_errors++;
    end
  endtask

  // Reads until the log is empty, checking order against the overrun count
  task automatic read_all(input bit check_prefetch);
    bit got;
    int number;
    forever begin
      @(negedge ring_clk);
      if (unread == 9'd0 && dut.write_count == 9'(written)) begin
        break;
      end
      if (check_prefetch && unread != 9'd0 && !loaded) begin
        prefetch_misses++;
      end
      read_frame(got, number);
      if (got) begin
        reads++;
        if (number < next_expected) begin
          order_errors++;
        end
        next_expected = number + 1;
      end else begin
        empty_reads++;
      end
    end
  endtask

  task automatic settle;
    repeat (6) @(negedge ring_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  bit got;
  int number;
  int read_count_before;

  initial begin
    passed          = 0;
    failed          = 0;
    written         = 0;
    collisions      = 0;
    max_distance    = 0;
    overrun_pulses  = 0;
    next_expected   = 0;
    reads           = 0;
    empty_reads     = 0;
    missed_reads    = 0;
    order_errors    = 0;
    data_errors     = 0;
    prefetch_misses = 0;
    log_write       = 1'b0;
    log_data        = '0;
    hold            = 1'b0;
    capture         = 1'b0;
    consume         = 1'b0;
    rst_n           = 1'b1;
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    settle();

    // Empty log reads 0 and consumes nothing
    check(unread == 9'd0 && !loaded && overrun_count == 16'd0, "empty after reset");
    read_frame(got, number);
    check(!got && dut.read_count_q == 9'd0, "empty read returns 0 and consumes nothing");

    // Ten records, read back in order with prefetch ready for every frame
    write_records(10, 4);
    settle();
    check(unread == 9'd10, "ten unread");
    read_all(1'b1);
    check(reads == 10 && next_expected == 10, "ten records read in order");
    check(prefetch_misses == 0, "prefetch ready for every frame");
    check(unread == 9'd0 && !loaded, "log empty after reading");
    read_count_before = int'(dut.read_count_q);
    read_frame(got, number);
    check(!got && int'(dut.read_count_q) == read_count_before, "read of an empty log consumes nothing");

    // LOG_DATA_LO style capture without consume leaves the entry in place
    write_records(1, 4);
    settle();
    capture = 1'b1;
    @(negedge ring_clk);
    capture = 1'b0;
    settle();
    check(unread == 9'd1 && loaded && entry_data == record(10), "capture alone consumes nothing");
    read_all(1'b1);
    check(reads == 11 && next_expected == 11, "entry consumed by the full frame");

    // Burst past the window with no reader: the newest 248 stay readable
    write_records(600, 4);
    settle();
    check(unread == 9'd248, "window holds 248 entries");
    check(overrun_count == 16'd352, $sformatf("overrun count of a 600-record burst (%0d)", overrun_count));
    reads         = 0;
    next_expected = 0;
    read_frame(got, number);
    check(got && number == 363, $sformatf("oldest readable is the 248th newest (%0d)", number));
    next_expected = number + 1;
    reads         = 1;
    read_all(1'b1);
    check(reads == 248 && next_expected == 611 && order_errors == 0, "window read in order");
    check(prefetch_misses == 0, "prefetch ready after an overrun");

    // Reads racing a burst: order kept, each record at most once, and every
    // record either read or counted as overrun
    overrun_seen = overrun_count;
    reads        = 0;
    empty_reads  = 0;
    fork
      write_records(1500, 4);
      begin
        repeat (20) begin
          read_frame(got, number);
          if (got) begin
            reads++;
            if (number < next_expected) begin
              order_errors++;
            end
            next_expected = number + 1;
          end
        end
      end
    join
    read_all(1'b0);
    check(order_errors == 0, "racing reads in emission order");
    check(next_expected == written, "last record read");
    check(reads + int'(overrun_count) - int'(overrun_seen) == 1500, $sformatf("reads %0d plus overrun %0d equal the burst", reads, overrun_count - overrun_seen));
    check(overrun_pulses > 0, "overrun reported to the ring node");
    check(missed_reads == 0, $sformatf("every frame with an unread entry finds it loaded (%0d missed)", missed_reads));

    // Writer a little slower than the reader: nothing lost, nothing skipped
    overrun_seen = overrun_count;
    reads        = 0;
    fork
      write_records(60, 43);
      begin
        repeat (80) begin
          read_frame(got, number);
          if (got) begin
            reads++;
            if (number != next_expected) begin
              order_errors++;
            end
            next_expected = number + 1;
          end
        end
      end
    join
    read_all(1'b0);
    check(reads == 60 && overrun_count == overrun_seen && order_errors == 0, "paced writes all read once");

    // Reset in mid-burst clears both sides together
    fork
      write_records(40, 4);
      begin
        #300;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
      end
    join
    settle();
    written = int'(dut.write_address_q);
    check(unread == 9'(written) && overrun_count == 16'd0, "counts restart after reset");
    next_expected = 0;
    reads         = 0;
    read_all(1'b1);
    check(order_errors == 0 && reads == written, "records after reset read in order");

    check(data_errors == 0, "both halves of every entry agree");
    check(collisions == 0, "port B never meets an entry port A writes");
    $display("largest write-to-read distance %0d entries", max_distance);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
