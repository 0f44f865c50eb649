// ----------------------------------------------------------------------------
// mds_tb_limits.svh  Runs at the FIFO, intake and reset limits
// ----------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Case runs
  // ----------------------------------------------------------------------------

  // Records, counters, samples taken and dropped events of a case streamed
  // whole with every group clock at 7.0 ns, so that the groups stay at one
  // position.
  task automatic even_clock_case(input string name);
    logic [31:0] value;
    longint      driven;

    watchdog_us = 200.0;
    for (int g = 0; g < GROUPS; g++) begin
      grp_period_ps[g] = 7000;
    end
    settle_access("power-up");
    restart_case(name, 1'b0);
    stream_vectors(0);
    wait_vectors_done();
    stream_idle();
    wait_records(case_records, 60.0, 1.0);

    // records and counters
    compare_records(0, case_records, name);
    expect_counters(case_records, name);

    // dropped events and samples taken
    for (int g = 0; g < GROUPS; g++) begin
      group_read_running(g, ITEM_DROPPED, value);
      $display("%s: group %0d dropped %0d events", name, g, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: group %0d dropped %0d events", name, g, value));
      end
      driven = 0;
      for (int i = 0; i < case_cycles; i++) begin
        driven += stream_mem[g * STREAM_DEPTH + i][24];
      end
      group_read_running(g, ITEM_PROCESSED, value);
      if (longint'(value - base_processed[g]) != driven) begin
        fail($sformatf("%s: group %0d took %0d samples, %0d were driven", name, g,
                       value - base_processed[g], driven));
      end
    end
  endtask
