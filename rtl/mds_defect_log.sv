// ----------------------------------------------------------------------------
// mds_defect_log.sv  Circular defect record log, core write, ring read
// ----------------------------------------------------------------------------

module mds_defect_log (
  // Write side, core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        log_write,
  input  logic [63:0] log_data,

  // Read side, ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        hold,
  input  logic        capture,
  input  logic        consume,
  output logic        loaded,
  output logic [63:0] entry_data,
  output logic [8:0]  unread,
  output logic [15:0] overrun_count,
  output logic        overrun
);

  localparam logic [8:0] WINDOW = 9'd248;

  // ============================================================================
  // Write side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Write data registers
  // ----------------------------------------------------------------------------

  logic        write_low_clk;
  logic        write_high_clk;
  logic [31:0] write_low_q;
  logic [31:0] write_high_q;
  logic        write_pending_q;

  mds_clock_gate u_write_low_gate (
    .clk         (core_clk),
    .enable      (log_write),
    .test_enable (scan_en),
    .gated_clk   (write_low_clk)
  );

  mds_clock_gate u_write_high_gate (
    .clk         (core_clk),
    .enable      (log_write),
    .test_enable (scan_en),
    .gated_clk   (write_high_clk)
  );

  always_ff @(posedge write_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_low_q <= '0;
    end else begin
      write_low_q <= log_data[31:0];
    end
  end

  always_ff @(posedge write_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_high_q <= '0;
    end else begin
      write_high_q <= log_data[63:32];
    end
  end

  // ----------------------------------------------------------------------------
  // Write count
  // ----------------------------------------------------------------------------

  // The address advances at the edge that writes the SRAM, and the Gray count
  // follows one cycle later, so the ring never sees an entry before it is
  // written.
  logic [8:0] write_address_q;
  logic [8:0] write_gray_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending_q <= 1'b0;
      write_address_q <= '0;
      write_gray_q    <= '0;
    end else begin
      write_pending_q <= log_write;
      if (write_pending_q) begin
        write_address_q <= write_address_q + 9'd1;
      end
      write_gray_q <= write_address_q ^ (write_address_q >> 1);
    end
  end

  // ============================================================================
  // Read side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Write count crossing
  // ----------------------------------------------------------------------------

  logic [8:0] write_gray_sync;
  logic [8:0] write_count;

  mds_sync #(
    .WIDTH (9)
  ) u_write_gray_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_count[i] = ^(write_gray_sync >> i);
    end
  end

  // ----------------------------------------------------------------------------
  // Read count and overrun
  // ----------------------------------------------------------------------------

  // The count does not jump over while the ring node holds it for a log data
  // frame, so that the entry taken at byte 2 is the one consumed at byte 5.
  // The window may then run a few entries past 248, and no SRAM read is made
  // until the overrun has been taken.
  logic [8:0]  read_count_q;
  logic [15:0] overrun_count_q;
  logic        armed_q;
  logic        consumed;
  logic [8:0]  read_base;
  logic [8:0]  gap;
  logic        overrun_now;
  logic [8:0]  passed_over;
  logic [16:0] overrun_sum;
  logic [8:0]  read_count_next;
  logic        read_count_change;
  logic [8:0]  unread_count;
  logic [8:0]  unread_next;

  assign consumed          = consume && armed_q;
  assign read_base         = read_count_q + {8'd0, consumed};
  assign gap               = write_count - read_base;
  assign overrun_now       = !hold && (gap > WINDOW);
  assign passed_over       = gap - WINDOW;
  assign overrun_sum       = {1'b0, overrun_count_q} + {8'd0, passed_over};
  assign read_count_next   = overrun_now ? write_count - WINDOW : read_base;
  assign read_count_change = consumed || overrun_now;
  assign unread_count      = write_count - read_count_q;
  assign unread_next       = write_count - read_count_next;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_count_q    <= '0;
      overrun_count_q <= '0;
    end else begin
      read_count_q <= read_count_next;
      if (overrun_now) begin
        overrun_count_q <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Prefetch
  // ----------------------------------------------------------------------------

  // The entry at the next read count is read in the cycle the count moves, so
  // it is in the data registers one cycle after the move. Only entries inside
  // the window are read, at least 8 behind the synchronized count, so port B
  // never meets the address that port A writes.
  logic        loaded_q;
  logic        fetching_q;
  logic        fetch;
  logic        in_window;
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign in_window = (unread_next != 9'd0) && (unread_next <= WINDOW);
  assign fetch     = in_window && (read_count_change || (!loaded_q && !fetching_q));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loaded_q   <= 1'b0;
      fetching_q <= 1'b0;
      armed_q    <= 1'b0;
    end else begin
      fetching_q <= fetch;
      loaded_q   <= (loaded_q || fetching_q) && !read_count_change;
      if (read_count_change) begin
        armed_q <= 1'b0;
      end else if (capture) begin
        armed_q <= loaded_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Log SRAMs
  // ----------------------------------------------------------------------------

  mds_sram_2p u_log_low (
    .write_clk    (core_clk),
    .write_enable (write_pending_q),
    .write_addr   (write_address_q[7:0]),
    .write_data   (write_low_q),
    .read_clk     (ring_clk),
    .read_enable  (fetch),
    .read_addr    (read_count_next[7:0]),
    .read_data    (read_low)
  );

  mds_sram_2p u_log_high (
    .write_clk    (core_clk),
    .write_enable (write_pending_q),
    .write_addr   (write_address_q[7:0]),
    .write_data   (write_high_q),
    .read_clk     (ring_clk),
    .read_enable  (fetch),
    .read_addr    (read_count_next[7:0]),
    .read_data    (read_high)
  );

  // ----------------------------------------------------------------------------
  // Entry data registers
  // ----------------------------------------------------------------------------

  logic        entry_enable;
  logic        entry_low_clk;
  logic        entry_high_clk;
  logic [31:0] entry_low_q;
  logic [31:0] entry_high_q;

  assign entry_enable = fetching_q;

  mds_clock_gate u_entry_low_gate (
    .clk         (ring_clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_low_clk)
  );

  mds_clock_gate u_entry_high_gate (
    .clk         (ring_clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_high_clk)
  );

  always_ff @(posedge entry_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      entry_low_q <= '0;
    end else begin
      entry_low_q <= read_low;
    end
  end

  always_ff @(posedge entry_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      entry_high_q <= '0;
    end else begin
      entry_high_q <= read_high;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign loaded        = loaded_q;
  assign entry_data    = {entry_high_q, entry_low_q};
  assign unread        = (unread_count > WINDOW) ? WINDOW : unread_count;
  assign overrun_count = overrun_count_q;
  assign overrun       = overrun_now;

endmodule
