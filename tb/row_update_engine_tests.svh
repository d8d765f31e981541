  // WORKLOAD
  // merge_rate counts result entries in accepted row_wr beats. Its window opens at the
  // clk edge where the run's written entries first reach 10% of all it will write, and
  // closes where they first reach 90%. The rate is the entries written in between,
  // divided by four lanes times the cycles in between.
  task automatic test_workload();
    longint unsigned entries_before;
    int descriptors;
    int forward_percent;
    int match_percent;
    int continue_percent;
    descriptors = 48;
    forward_percent = 30;
    match_percent = 20;
    continue_percent = 20;
    void'($value$plusargs("descriptors=%d", descriptors));
    void'($value$plusargs("forward_percent=%d", forward_percent));
    void'($value$plusargs("match_percent=%d", match_percent));
    void'($value$plusargs("continue_percent=%d", continue_percent));
    start(10, 5);
    configure(32'h0040_0000, 1'b1, 1'b1);
    read_latency_min = 20;
    read_latency_max = 60;
    entries_before = row_reference::entries_expected;
    stimulus::workload(descriptors, forward_percent, match_percent, continue_percent);
    u_memory.arm_rate(row_reference::entries_expected - entries_before);
    checkpoint("workload", 300000);
    $display("merge window: cycles %0d to %0d, %0d entries", u_memory.rate_low_cycle, u_memory.rate_high_cycle,
             u_memory.rate_high_entries - u_memory.rate_low_entries);
    $display("FIGURE merge_rate %.4f", window_rate());
    if (window_rate() < 0.95) begin
      fail($sformatf("merge_rate %.4f; the specification asks for at least 0.95", window_rate()));
    end
  endtask

  // DEPENDENT DESCRIPTORS
  task automatic test_dependent();
    longint unsigned entries_before;
    start(10, 5);
    configure(32'h0080_0000, 1'b1, 1'b1);
    entries_before = row_reference::entries_expected;
    stimulus::dependent(16, 8, 90);
    u_memory.arm_rate(row_reference::entries_expected - entries_before);
    checkpoint("dependent", 300000);
    $display("dependent window: cycles %0d to %0d, %0d entries", u_memory.rate_low_cycle, u_memory.rate_high_cycle,
             u_memory.rate_high_entries - u_memory.rate_low_entries);
    $display("FIGURE dependent_rate %.4f", window_rate());
  endtask

  // FORWARDING
  task automatic test_forward();
    int delays[$];
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    int unsigned released[$];
    int unsigned again[$];
    int pick;
    start(10, 5);
    configure(32'h0100_0000, 1'b1, 1'b1);

    stimulus::chain(6, 4, 12, 1'b0);
    checkpoint("chain", 100000);
    stimulus::chain(8, 1, 11, 1'b1);
    checkpoint("uneven chain", 100000);
    stimulus::continuations();
    checkpoint("continuations", 100000);
    stimulus::one_row_chain();
    checkpoint("one row in three descriptors", 100000);

    // Pivot still loading at its lookup
    read_latency_min = 200;
    read_latency_max = 260;
    stimulus::chain(4, 2, 4, 1'b1);
    checkpoint("slow reads", 100000);
    default_peers();

    stimulus::error_pivots();
    checkpoint("error pivots", 100000);

    // Lookup of the next pivot at a spread of times after its descriptor
    delays = '{0, 8, 20, 35, 55, 80, 120, 180, 300};
    foreach (delays[i]) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), stimulus::random_range(40, 120), 200);
      stimulus::targets_for(pivot, stimulus::random_range(1, 4), 1'b1, targets);
      row = targets[targets.size() - 1];
      stimulus::send(pivot, targets);
      clk_cycles(delays[i]);
      stimulus::targets_for(row, 3, 1'b1, targets);
      stimulus::send(row, targets);
      clk_cycles(30);
    end
    checkpoint("lookup timing", 100000);

    // Lookup while the next pivot waits for its write
    wr_hold = 1;
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), stimulus::random_range(40, 120), 200);
    stimulus::targets_for(pivot, 4, 1'b1, targets);
    row = targets[3];
    stimulus::send(pivot, targets);
    clk_cycles(800);
    stimulus::targets_for(row, 5, 1'b1, targets);
    stimulus::send(row, targets);
    clk_cycles(300);
    wr_hold = 0;
    checkpoint("lookup while writing", 100000);

    stimulus::chain(6, 6, 12, 1'b1);
    checkpoint("long chain", 100000);

    // Rows of a descriptor with a pivot error are released while the scoreboard is
    // busy with the next descriptor. A few of them are then targets again, and one of
    // those is the next pivot, looked up while it is in flight.
    for (int d = 0; d < 5; d++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), stimulus::random_range(20, 60), 200);
      stimulus::targets_for(pivot, 12, 1'b0, released);
      void'(stimulus::set_lead_value(pivot, 32'd0));
      stimulus::send(pivot, released);
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), stimulus::random_range(20, 60), 200);
      stimulus::targets_for(pivot, 12, 1'b1, targets);
      stimulus::send(pivot, targets);
      idle(100000);
      pick = stimulus::random_range(0, 9);
      again = released[pick:pick+2];
      stimulus::send(stimulus::make_pivot(stimulus::lead_of(released[0]), stimulus::random_range(16, 40), 120), again);
      pivot = again[stimulus::random_range(0, 2)];
      stimulus::targets_for(pivot, 8, 1'b1, targets);
      stimulus::send(pivot, targets);
      idle(100000);
    end
    checkpoint("rows named again after their release", 100000);
  endtask

  // ERRORS
  task automatic test_errors();
    int unsigned targets[$];
    int unsigned pivot;
    logic [31:0] drops;
    start(10, 5);

    // Row regions wrap past the top of the address space.
    configure(32'hFFC0_0000, 1'b1, 1'b1);
    stimulus::rejections();
    checkpoint("rejections", 100000);
    stimulus::pivot_errors();
    checkpoint("pivot errors", 100000);
    stimulus::lead_mismatches();
    checkpoint("lead errors", 100000);
    stimulus::overflows();
    checkpoint("overflows", 100000);
    stimulus::short_rows();
    checkpoint("short rows", 100000);
    stimulus::special_values();
    checkpoint("special values", 100000);
    stimulus::rounding_ties();
    checkpoint("rounding ties", 100000);

    // ERR_PIVOT past bit 10
    read_latency_min = 1;
    read_latency_max = 2;
    stimulus::pivot_error_run(1030);
    checkpoint("1030 pivot errors", 200000);
    default_peers();

    // Full scoreboard, with the trace buffer full too
    wr_hold = 1;
    trace_hold = 1;
    for (int d = 0; d < 6; d++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), stimulus::random_range(16, 40), 100);
      stimulus::targets_for(pivot, 12, 1'b0, targets);
      stimulus::send(pivot, targets);
    end
    stimulus::rejections();
    clk_cycles(1500);
    wr_hold = 0;
    clk_cycles(1000);
    trace_hold = 0;
    checkpoint("full scoreboard", 100000);

    // Error counters clear on any write
    stimulus::pivot_errors();
    stimulus::lead_mismatches();
    stimulus::overflows();
    stimulus::rejections();
    checkpoint("errors again", 100000);
    register_write(REG_ERR_DESC, 32'h0000_0001);
    clear_with_strobe(REG_ERR_PIVOT, 4'b0001);
    clear_with_strobe(REG_ERR_LEAD, 4'b1000);
    clear_with_strobe(REG_ERR_OVERFLOW, 4'b0110);
    row_reference::expected_err_desc = 0;
    row_reference::expected_err_pivot = 0;
    row_reference::expected_err_lead = 0;
    row_reference::expected_err_overflow = 0;
    check_counters();

    // Trace off
    configure(32'hFFC0_0000, 1'b1, 1'b0);
    stimulus::pivot_errors();
    stimulus::rejections();
    stimulus::good_descriptor();
    checkpoint("trace off", 100000);
    register_read(REG_TRACE_DROPS, drops);
    if (drops != 32'd0) begin
      fail($sformatf("TRACE_DROPS is %0d after a run with the trace off; expected 0", drops));
    end

    // Lengths that disagree with memory
    stimulus::loose_rows();
    idle(100000);
    clear_error_counters();
    check_memory("loose rows");
    check_counters();
    stimulus::segment_regions.delete();
    configure(32'hFFC0_0000, 1'b1, 1'b1);
    stimulus::good_descriptor();
    stimulus::good_descriptor();
    checkpoint("after loose rows", 100000);
  endtask

  task automatic clear_with_strobe(input logic [11:0] address, input logic [3:0] strobe);
    logic [1:0] response;
    bit done;
    axi_write(address, stimulus::random32(), strobe, 0, 0, 0, response, done);
    if (!done || response != RESP_OKAY) begin
      fail($sformatf("axi: write of 0x%03h with strobe %04b gave response %0d; expected OKAY", address, strobe, response));
    end
  endtask

  // THROTTLING
  task automatic test_throttle();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit busy_seen;
    start(10, 5);
    configure(32'h0200_0000, 1'b1, 1'b1);

    // Writes held for long stretches
    wr_ready_percent = 40;
    stimulus::workload(5, 40, 20, 20);
    clk_cycles(600);
    wr_hold = 1;
    clk_cycles(1500);
    wr_hold = 0;
    clk_cycles(300);
    wr_hold = 1;
    clk_cycles(600);
    wr_hold = 0;
    checkpoint("write backpressure", 200000);
    default_peers();

    // Read data with gaps
    rdata_valid_percent = 35;
    stimulus::workload(5, 40, 20, 20);
    clk_cycles(500);
    rdata_hold = 1;
    clk_cycles(1000);
    rdata_hold = 0;
    checkpoint("read data gaps", 200000);
    default_peers();

    // Read requests held, with a shallow controller
    rreq_ready_percent = 25;
    read_queue_beats = 4;
    read_latency_min = 60;
    read_latency_max = 120;
    stimulus::workload(4, 40, 20, 20);
    clk_cycles(600);
    rreq_hold = 1;
    clk_cycles(1000);
    rreq_hold = 0;
    checkpoint("read request backpressure", 200000);
    default_peers();

    // Descriptor words with gaps inside packets
    desc_valid_percent = 20;
    stimulus::chain(6, 1, 12, 1'b1);
    stimulus::dependent(3, 6, 80);
    clk_cycles(400);
    desc_hold = 1;
    clk_cycles(800);
    desc_hold = 0;
    checkpoint("descriptor gaps", 200000);
    default_peers();

    // Trace held, so events are dropped
    trace_ready_percent = 10;
    stimulus::workload(4, 40, 20, 20);
    stimulus::rejections();
    clk_cycles(300);
    trace_hold = 1;
    clk_cycles(1000);
    trace_hold = 0;
    checkpoint("trace backpressure", 200000);
    default_peers();

    // Register traffic with slow response ready during row traffic
    stimulus::workload(4, 40, 20, 20);
    busy_seen = 0;
    for (int i = 0; i < 6; i++) begin
      axi_read(REG_STATUS, stimulus::random_range(0, 6), stimulus::random_range(10, 60), data, response, done);
      if (!done || response != RESP_OKAY) begin
        fail("axi: STATUS read with a slow rready did not complete with OKAY");
      end
      busy_seen |= data[0];
      axi_write(REG_CONTROL, 32'h3, 4'hF, stimulus::random_range(0, 8), stimulus::random_range(0, 8),
                stimulus::random_range(10, 60), response, done);
      if (!done || response != RESP_OKAY) begin
        fail("axi: CONTROL write with a slow bready did not complete with OKAY");
      end
      expect_register(REG_CONTROL, 32'h3, "CONTROL");
    end
    if (!busy_seen) begin
      fail("STATUS.BUSY was never 1 while descriptors were running");
    end
    checkpoint("register traffic", 200000);

    // Everything at once
    read_latency_min = 4;
    read_latency_max = 150;
    rreq_ready_percent = 50;
    rdata_valid_percent = 50;
    wr_ready_percent = 50;
    desc_valid_percent = 50;
    trace_ready_percent = 30;
    stimulus::workload(4, 50, 20, 20);
    stimulus::chain(4, 1, 12, 1'b1);
    stimulus::dependent(2, 6, 80);
    checkpoint("all throttled", 300000);
    default_peers();
  endtask

  // REGISTERS
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] row_base;
    logic [1:0] response;
    logic [1:0] write_response;
    bit done;
    logic [11:0] unmapped[$];
    longint unsigned accepted;
    int unsigned pivot;
    int unsigned targets[$];
    start(10, 5);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_ROW_BASE, 32'd0, "ROW_BASE");
    check_counters();
    expect_register(REG_TRACE_DROPS, 32'd0, "TRACE_DROPS");

    // No descriptor is taken while ENABLE is 0
    stimulus::current_base = 32'd0;
    row_reference::trace_enabled = 1'b1;
    register_write(REG_CONTROL, CONTROL_TRACE);
    stimulus::good_descriptor();
    clk_cycles(400);
    if (u_sequencer.words_accepted != 0) begin
      fail($sformatf("%0d descriptor words taken with ENABLE at 0", u_sequencer.words_accepted));
    end
    register_write(REG_CONTROL, CONTROL_TRACE | CONTROL_ENABLE);
    checkpoint("enable", 50000);

    // Write strobes
    register_write(REG_CONTROL, 32'h0000_0000);
    axi_write(REG_CONTROL, 32'hFFFF_FF03, 4'b1110, 0, 0, 0, response, done);
    data = 32'd0;
    register_read(REG_CONTROL, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("CONTROL reads 0x%08h after a write without byte 0; expected bits 1:0 at 0", data));
    end
    axi_write(REG_CONTROL, 32'h0000_0003, 4'b0001, 0, 0, 0, response, done);
    register_read(REG_CONTROL, data);
    if (data[1:0] != 2'b11) begin
      fail($sformatf("CONTROL reads 0x%08h after a byte 0 write; expected bits 1:0 at 3", data));
    end
    row_base = 32'd0;
    for (int b = 0; b < 4; b++) begin
      data = stimulus::random32();
      axi_write(REG_ROW_BASE, data, 4'(1 << b), stimulus::random_range(0, 3), stimulus::random_range(0, 3), 0, response,
                done);
      row_base[8*b +: 8] = data[8*b +: 8];
      expect_register(REG_ROW_BASE, row_base & 32'hFFFF_FC00, "ROW_BASE after a one-byte write");
    end
    data = stimulus::random32();
    axi_write(REG_ROW_BASE, data, 4'b1010, 0, 0, 0, response, done);
    row_base[31:24] = data[31:24];
    row_base[15:8] = data[15:8];
    expect_register(REG_ROW_BASE, row_base & 32'hFFFF_FC00, "ROW_BASE after a two-byte write");

    // Unmapped offsets
    unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], 0, 0, data, response, done);
      if (!done || response != RESP_SLVERR || data != 32'd0) begin
        fail($sformatf("axi: read of 0x%03h gave 0x%08h, response %0d; expected 0 with SLVERR", unmapped[i], data,
                       response));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response, done);
      if (!done || response != RESP_SLVERR) begin
        fail($sformatf("axi: write of 0x%03h gave response %0d; expected SLVERR", unmapped[i], response));
      end
    end
    expect_register(REG_CONTROL, 32'h3, "CONTROL after writes to unmapped offsets");
    expect_register(REG_ROW_BASE, row_base & 32'hFFFF_FC00, "ROW_BASE after writes to unmapped offsets");

    // Writes to read-only registers are ignored with OKAY
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_DESC_DONE, 32'h0);
    register_write(REG_ROWS_DONE, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    check_counters();

    // Address and data in either order
    for (int i = 0; i < 6; i++) begin
      data = stimulus::random32();
      axi_write(REG_ROW_BASE, data, 4'hF, (i % 2 == 0) ? i + 1 : 0, (i % 2 == 0) ? 0 : i + 1, i * 3, response, done);
      if (!done || response != RESP_OKAY) begin
        fail("axi: a write with address and data apart did not complete with OKAY");
      end
      axi_read(REG_ROW_BASE, i, i * 4, old_value, response, done);
      if (old_value != (data & 32'hFFFF_FC00)) begin
        fail($sformatf("ROW_BASE reads 0x%08h; expected 0x%08h", old_value, data & 32'hFFFF_FC00));
      end
    end

    // Read and write in the same cycle
    configure(32'h0300_0000, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      register_read(REG_ROW_BASE, old_value);
      data = stimulus::random32();
      axi_read_write(REG_ROW_BASE, REG_ROW_BASE, data, 4'hF, row_base, response, write_response, done);
      check_same_cycle("ROW_BASE", old_value, data & 32'hFFFF_FC00, row_base);
    end
    configure(32'h0300_0000, 1'b1, 1'b1);
    stimulus::rejections();
    idle(50000);
    register_read(REG_ERR_DESC, old_value);
    axi_read_write(REG_ERR_DESC, REG_ERR_DESC, 32'd0, 4'hF, data, response, write_response, done);
    check_same_cycle("ERR_DESC", old_value, 32'd0, data);
    row_reference::expected_err_desc = 0;
    register_read(REG_CONTROL, old_value);
    axi_read_write(REG_CONTROL, REG_CONTROL, 32'h3, 4'hF, data, response, write_response, done);
    check_same_cycle("CONTROL", old_value, 32'h3, data);

    // BUSY while descriptors run
    stimulus::workload(4, 30, 20, 0);
    accepted = cycle;
    data = 32'd0;
    while (!data[0] && cycle - accepted < 2000) begin
      register_read(REG_STATUS, data);
    end
    if (!data[0]) begin
      fail("STATUS.BUSY did not rise while descriptors were running");
    end
    checkpoint("busy", 100000);

    // Each descriptor uses the ROW_BASE of its header, also for a pivot id that the
    // descriptor before named under another base.
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 40, 200);
    stimulus::targets_for(pivot, 8, 1'b1, targets);
    stimulus::send(pivot, targets);
    checkpoint("first base", 50000);
    configure(32'h0340_0000, 1'b1, 1'b1);
    stimulus::row_serial -= 9;
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 40, 200);
    stimulus::targets_for(pivot, 8, 1'b1, targets);
    stimulus::send(pivot, targets);
    checkpoint("second base, same row ids", 50000);
  endtask

  task automatic check_same_cycle(input string name, input logic [31:0] old_value, input logic [31:0] new_value,
                                  input logic [31:0] seen);
    logic [31:0] wanted;
    longint unsigned written;
    written = (u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle;
    wanted = (u_axi.ar_cycle <= written) ? old_value : new_value;
    if (seen != wanted) begin
      fail($sformatf("%s read with a write (read taken at axi cycle %0d, write at %0d) gave 0x%08h; expected 0x%08h",
                     name, u_axi.ar_cycle, written, seen, wanted));
    end
    if (u_axi.ar_cycle == written) begin
      $display("%s: read and write taken in the same cycle", name);
    end
  endtask

  // RESETS
  task automatic traffic();
    stimulus::workload(4, 40, 20, 20);
    stimulus::chain(3, 1, 12, 1'b1);
    stimulus::dependent(2, 6, 80);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] expected_control;
    logic [31:0] expected_done;
    logic [1:0] response;
    bit done;
    longint unsigned headers;

    // Both resets at their minimum length from the start
    start(8, 4);
    configure(32'h0500_0000, 1'b1, 1'b1);
    traffic();
    checkpoint("after the first reset", 200000);

    // rst_n alone in mid-traffic, with the AXI side still answering
    for (int i = 0; i < 4; i++) begin
      traffic();
      clk_cycles(stimulus::random_range(200, 3000));
      fork
        reset_engine(i % 2, 8, 1'b1);
        begin
          clk_cycles(3);
          axi_read(REG_CONTROL, 0, 0, data, response, done);
          if (!done || data[1:0] != 2'b11) begin
            fail($sformatf("CONTROL read during rst_n gave 0x%08h (done %0b); expected 3", data, done));
          end
        end
      join
      first_descriptor_after_reset();
      checkpoint("rst_n in mid-traffic", 200000);
    end

    // axi_rst_n alone in mid-traffic: the engine finishes what it took and takes no more.
    // The trace is off here, since the reset also clears TRACE_ENABLE.
    for (int i = 0; i < 2; i++) begin
      configure(stimulus::current_base, 1'b1, 1'b0);
      traffic();
      clk_cycles(stimulus::random_range(300, 1500));
      reset_axi(i, 4, 1'b1);
      clk_cycles(20);
      headers = u_sequencer.headers_accepted;
      clk_cycles(600);
      if (descriptor_words.size() > 0 && u_sequencer.headers_accepted != headers) begin
        fail("descriptors taken after axi_rst_n cleared ENABLE");
      end
      configure(stimulus::current_base, 1'b1, 1'b0);
      checkpoint("axi_rst_n in mid-traffic", 200000);
      configure(stimulus::current_base, 1'b1, 1'b1);
    end

    // Both together in mid-traffic
    for (int i = 0; i < 2; i++) begin
      traffic();
      clk_cycles(stimulus::random_range(300, 2500));
      reset_both(i, 8, 4, 1'b1);
      configure(stimulus::current_base, 1'b1, 1'b1);
      checkpoint("both resets in mid-traffic", 200000);
    end

    // Each reset in each clk cycle of a register transfer
    for (int offset = 0; offset < 8; offset++) begin
      expected_control = (offset % 2 == 0) ? 32'h1 : 32'h3;
      row_reference::trace_enabled = expected_control[1];
      fork
        begin
          axi_write(REG_CONTROL, expected_control, 4'hF, 0, 0, 0, response, done);
          if (!done || response != RESP_OKAY) begin
            fail($sformatf("CONTROL write with rst_n at offset %0d did not complete", offset));
          end
        end
        begin
          clk_cycles(offset);
          reset_engine(-1, 8, 1'b1);
        end
      join
      expect_register(REG_CONTROL, expected_control, "CONTROL after rst_n");
      first_descriptor_after_reset();
      checkpoint("rst_n during a register write", 50000);

      stimulus::good_descriptor();
      idle(50000);
      expected_done = row_reference::expected_desc_done;
      fork
        begin
          axi_read(REG_DESC_DONE, 0, 0, data, response, done);
          if (!done || response != RESP_OKAY || (data != expected_done && data != 32'd0)) begin
            fail($sformatf("DESC_DONE read with rst_n at offset %0d gave 0x%08h (done %0b)", offset, data, done));
          end
        end
        begin
          clk_cycles(offset);
          reset_engine(-1, 8, 1'b1);
        end
      join
      first_descriptor_after_reset();
      checkpoint("rst_n during a register read", 50000);

      fork
        axi_write(REG_ROW_BASE, stimulus::current_base + 32'h0000_0400 * offset, 4'hF, 0, 0, 0, response, done);
        begin
          clk_cycles(offset);
          reset_axi(-1, 4, 1'b1);
        end
      join
      configure(stimulus::current_base, 1'b1, expected_control[1]);

      fork
        axi_read(REG_ID, 0, 0, data, response, done);
        begin
          clk_cycles(offset);
          reset_both(-1, 8, 4, 1'b1);
        end
      join
      if (done && data != ID_VALUE) begin
        fail($sformatf("ID read during both resets gave 0x%08h", data));
      end
      configure(stimulus::current_base, 1'b1, expected_control[1]);
      checkpoint("both resets during a register read", 50000);
    end

    traffic();
    checkpoint("after the resets", 200000);
  endtask

  // PROTOCOL MODEL CASES
  function automatic int reads_of(input int unsigned id);
    int unsigned region;
    region = stimulus::region_of(id);
    return u_memory.row_reads.exists(region) ? u_memory.row_reads[region] : 0;
  endfunction

  function automatic bit taken_from_lane(input int unsigned id);
    return reads_of(id) <= row_reference::target_uses[stimulus::region_of(id)];
  endfunction

  function automatic longint unsigned first_write_of(input int unsigned id);
    int unsigned region;
    region = stimulus::region_of(id);
    return u_memory.first_beat_written.exists(region) ? u_memory.first_beat_written[region] : 0;
  endfunction

  function automatic longint unsigned last_read_of(input int unsigned id);
    int unsigned region;
    region = stimulus::region_of(id);
    return u_memory.last_beat_read.exists(region) ? u_memory.last_beat_read[region] : 0;
  endfunction

  task automatic wait_words_taken();
    while (descriptor_words.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // A target with a lead error is released at its token. The next descriptor names it again,
  // as a target or as its pivot, a little later each time, so that the release falls
  // between its lookup and the answer.
  task automatic release_sweep(input bit as_pivot, input int low, input int high);
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    for (int delay = low; delay <= high; delay++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 30, 120);
      row = stimulus::lead_error_target(pivot);
      stimulus::send(pivot, '{row});
      wait_words_taken();
      clk_cycles(delay);
      if (as_pivot) begin
        stimulus::targets_for(row, 2, 1'b1, targets);
        stimulus::send(row, targets);
      end else begin
        stimulus::send(pivot, '{row});
      end
      idle(20000);
    end
  endtask

  // The next pivot's descriptor follows a little later each time, from shortly before its
  // row starts to after it has been written. With the sweep's fixed read latency, open write
  // stream and short rows, a row's first beat is written 13 cycles after its first compare,
  // so a descriptor taken 14 or more cycles before that beat was taken before the compare,
  // and its pivot must come from the lane.
  localparam int SWEEP_COMPARE_TO_WRITE = 13;

  task automatic capture_sweep(input int low, input int high, output int forwarded, output int read_again);
    longint unsigned taken;
    longint gap;
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    forwarded = 0;
    read_again = 0;
    for (int delay = low; delay <= high; delay++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 30, 120);
      row = stimulus::fitting_target(pivot, 20);
      stimulus::send(pivot, '{row});
      wait_words_taken();
      clk_cycles(delay);
      stimulus::targets_for(row, 2, 1'b1, targets);
      stimulus::send(row, targets);
      wait_words_taken();
      taken = u_sequencer.last_word_cycle;
      idle(20000);
      gap = longint'(first_write_of(row)) - longint'(taken);
      if (gap > SWEEP_COMPARE_TO_WRITE && !taken_from_lane(row)) begin
        fail($sformatf("capture timing: the pivot named %0d cycles before its row's first write was read from memory",
                       gap));
      end
      if (taken_from_lane(row)) begin
        forwarded++;
      end else begin
        read_again++;
      end
    end
  endtask

  task automatic test_protocol();
    int unsigned captured;
    int unsigned ahead;
    int unsigned first;
    int unsigned second;
    int unsigned targets[$];
    longint unsigned written;
    int forwarded;
    int read_again;
    int unsigned late_pivot;
    int unsigned late_row;
    start(10, 5);
    configure(32'h0600_0000, 1'b1, 1'b1);
    read_latency_min = 20;
    read_latency_max = 20;

    // F1: a lane moves on to a continuation that gives it no target, while the captured row
    // waits on the lane behind. The row's descriptor is sent once the lanes write results.
    written = u_memory.entries_written;
    stimulus::lane_ahead(captured, ahead);
    while (u_memory.entries_written == written) begin
      @(posedge clk);
    end
    stimulus::targets_for(captured, 4, 1'b1, targets);
    stimulus::send(captured, targets);
    checkpoint("a lane ahead of a captured row", 20000);
    $display("lane ahead: continuation target written from cycle %0d, captured row from cycle %0d, %0d reads",
             first_write_of(ahead), first_write_of(captured), reads_of(captured));
    if (!taken_from_lane(captured)) begin
      fail("lane ahead: the captured row was read from memory as a pivot");
    end
    if (first_write_of(ahead) == 0 || first_write_of(ahead) >= first_write_of(captured)) begin
      fail("lane ahead: the continuation's target was not written before the captured row");
    end

    // F2: two targets of one descriptor are the next two pivots
    stimulus::sibling_pivots(first, second);
    checkpoint("two captures from one descriptor", 20000);
    $display("two captures: %0d and %0d reads of the two pivots", reads_of(first), reads_of(second));
    if (!taken_from_lane(first) || !taken_from_lane(second)) begin
      fail("two captures: a pivot was read from memory");
    end

    stimulus::sibling_pivots_together(first, second);
    checkpoint("two captures of rows that start together", 20000);
    $display("two captures of rows that start together: %0d and %0d reads of the two pivots", reads_of(first),
             reads_of(second));
    if (!taken_from_lane(first)) begin
      fail("two captures of rows that start together: the first pivot was read from memory");
    end

    // F2: a memory fill of the other buffer beside a captured row
    written = cycle;
    stimulus::memory_beside_capture(first, second);
    while (first_write_of(first) <= written) begin
      @(posedge clk);
    end
    stimulus::targets_for(first, 4, 1'b1, targets);
    stimulus::send(first, targets);
    stimulus::targets_for(second, 4, 1'b1, targets);
    stimulus::send(second, targets);
    checkpoint("memory fill beside a capture", 20000);
    $display("memory fill beside a capture: %0d reads of the pivot read again, %0d of the captured one", reads_of(first),
             reads_of(second));
    if (taken_from_lane(first) || !taken_from_lane(second)) begin
      fail("memory fill beside a capture: expected the first pivot from memory and the second from its lane");
    end

    // F3. The windows follow from the fixed read latency and row lengths, and the case
    // monitor of scripts/coverage fails when a sweep no longer reaches them.
    release_sweep(1'b0, 86, 95);
    checkpoint("release at a target lookup", 50000);
    release_sweep(1'b1, 80, 92);
    checkpoint("release at a pivot lookup", 50000);

    // F4, and pivots that their descriptor names too late to be captured
    capture_sweep(72, 94, forwarded, read_again);
    checkpoint("capture timing", 50000);
    $display("capture timing: %0d pivots taken from a lane, %0d read again", forwarded, read_again);
    if (forwarded == 0 || read_again == 0) begin
      fail("capture timing: the sweep did not reach both a capture and a read from memory");
    end

    // A pivot named once its row has left the merge cannot be captured. It is read from
    // memory after the row's write-back.
    late_pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 30, 120);
    late_row = stimulus::fitting_target(late_pivot, 20);
    written = cycle;
    stimulus::send(late_pivot, '{late_row});
    while (first_write_of(late_row) <= written) begin
      @(posedge clk);
    end
    stimulus::targets_for(late_row, 2, 1'b1, targets);
    stimulus::send(late_row, targets);
    checkpoint("pivot named after its row left the merge", 20000);
    $display("pivot named after its row left the merge: %0d reads of it", reads_of(late_row));
    if (taken_from_lane(late_row)) begin
      fail("pivot named after its row left the merge: the pivot was taken from its lane");
    end
    default_peers();
  endtask

  // F5. D2's lookup finds C resident 12 cycles before C's first output, and the rounds put
  // A's RESERVE about 10 to 30 cycles after C's release. The case monitor of scripts/coverage
  // counts each RESERVE that could take the index of the waiting capture.
  task automatic test_index_reuse();
    int unsigned long_row;
    int unsigned short_row;
    int pivot_lengths[$];
    int long_extras[$];
    start(10, 5);
    configure(32'h0700_0000, 1'b1, 1'b1);
    read_latency_min = 20;
    read_latency_max = 20;
    pivot_lengths = '{4, 12};
    long_extras = '{80, 96, 112};
    foreach (pivot_lengths[p]) begin
      foreach (long_extras[e]) begin
        $display("index reuse: pivot of %0d entries, long row of %0d", pivot_lengths[p], long_extras[e] + 1);
        stimulus::index_reuse(pivot_lengths[p], long_extras[e], 2, long_row, short_row);
        checkpoint("pivot job on a reused index", 20000);
        $display("index reuse: %0d reads of the long row, %0d of the short row", reads_of(long_row), reads_of(short_row));
        if (!taken_from_lane(long_row)) begin
          fail("index reuse: the long row was read from memory as a pivot");
        end
        if (reads_of(short_row) != 2) begin
          fail($sformatf("index reuse: the short row was read %0d times; expected once as a target and once as a pivot",
                         reads_of(short_row)));
        end
      end
    end
    default_peers();
  endtask

  // F5 on the memory engine. Writes are held, so that B is emitting when D1 looks it up and C
  // is still being written when D2 looks it up. D1's read of B keeps the memory engine
  // waiting for B's release, and D2's job for C waits in the slot behind it. Writes resume a
  // cycle later in each round, which moves C's release across D2's lookup and A's RESERVE.
  task automatic test_index_reuse_memory();
    int unsigned pivot;
    int unsigned long_row;
    int unsigned short_row;
    start(10, 5);
    configure(32'h0780_0000, 1'b1, 1'b1);
    read_latency_min = 20;
    read_latency_max = 20;
    for (int offset = 0; offset <= 14; offset++) begin
      $display("index reuse on the memory engine: writes resume %0d cycles after the last descriptor", offset);
      wr_hold = 1;
      stimulus::index_reuse_first(4, 100, 2, pivot, long_row, short_row);
      wait_words_taken();
      clk_cycles(250);
      stimulus::index_reuse_rest(pivot, long_row, short_row);
      wait_words_taken();
      clk_cycles(offset);
      wr_hold = 0;
      checkpoint("memory pivot job on a reused index", 20000);
      if (reads_of(long_row) != 2 || reads_of(short_row) != 2) begin
        fail($sformatf("index reuse on the memory engine: %0d reads of the long row and %0d of the short row; expected 2 each",
                       reads_of(long_row), reads_of(short_row)));
      end
    end
    default_peers();
  endtask

  // OPERAND AND SLOT CORNERS
  // Rows at lead column 100 with one value for each odd column after it
  function automatic int unsigned corner_row(input logic [31:0] lead_value, input logic [31:0] values[$],
                                             input bit extra);
    entry_t row[$];
    row.push_back({16'd100, lead_value});
    foreach (values[i]) begin
      row.push_back({16'(101 + 2 * i), values[i]});
    end
    if (extra) begin
      row.push_back({16'(102 + 2 * values.size()), stimulus::normal_value()});
    end
    return stimulus::place_entries(row);
  endfunction

  function automatic void normal_values(input int count, output logic [31:0] values[$]);
    values = {};
    for (int i = 0; i < count; i++) begin
      values.push_back(stimulus::normal_value());
    end
  endfunction

  task automatic test_corners();
    logic [31:0] pivot_values[$];
    logic [31:0] target_values[$];
    logic [31:0] leads[$];
    logic [22:0] fractions[$];
    int unsigned pivot;
    int unsigned targets[$];
    int unsigned filled[$];
    int latencies[3];
    string arrangement;
    longint gap;
    start(10, 5);
    configure(32'h0900_0000, 1'b1, 1'b1);
    latencies = '{1, 20, 60};

    // Special target leads give special multipliers on a normal pivot.
    leads = '{32'h7FC0_0000, 32'hFFA0_0001, 32'h7F80_0001, 32'hFF80_0000, 32'h7F80_0000, 32'h0000_0001,
              32'h8040_0000, 32'h0000_0000, 32'h7F7F_FFFF};
    normal_values(6, pivot_values);
    pivot = corner_row(stimulus::normal_value(), pivot_values, 1'b0);
    targets = {};
    foreach (leads[k]) begin
      normal_values(6, target_values);
      targets.push_back(corner_row(leads[k], target_values, 1'b1));
    end
    stimulus::send(pivot, targets);
    checkpoint("special target leads", 20000);

    // With p0 = 1 the multiplier is t0 = 1 + i * 2^-23. Each target value is the product
    // of t0 with the pivot value 1 + j * 2^-23 less its last term, so the result is
    // -i * j * 2^-46 and the leading one of the sum sits in the lowest bits of the frame.
    pivot_values = {};
    for (int j = 1; j <= 12; j++) begin
      pivot_values.push_back(32'h3F80_0000 + 32'(j));
    end
    pivot = corner_row(32'h3F80_0000, pivot_values, 1'b0);
    targets = {};
    for (int i = 1; i <= 5; i++) begin
      target_values = {};
      for (int j = 1; j <= 12; j++) begin
        target_values.push_back(32'h3F80_0000 + 32'(i + j));
      end
      targets.push_back(corner_row(32'h3F80_0000 + 32'(i), target_values, 1'b1));
    end
    stimulus::send(pivot, targets);
    checkpoint("cancellation to the last product bits", 20000);

    // Leading values whose reciprocal needs every bit of the divisor in the late
    // quotient digits to round correctly
    fractions = '{23'h1_9292, 23'h1_E4B6, 23'h4_647A, 23'h6_59C4, 23'h7_CC45, 23'h8_960D, 23'h9_1988, 23'hA_7357,
                  23'h0_1467, 23'h0_1755, 23'h0_5434, 23'h0_B0EE, 23'h0_F2D2, 23'h0_F686, 23'h0_F818, 23'h2_9F86};
    foreach (fractions[k]) begin
      normal_values(8, pivot_values);
      pivot = corner_row({k % 2 == 1, 8'(120 + k), fractions[k]}, pivot_values, 1'b0);
      targets = {};
      for (int t = 0; t < 3; t++) begin
        normal_values(8, target_values);
        targets.push_back(corner_row((t == 0) ? 32'h3F80_0000 : stimulus::normal_value(), target_values, 1'b1));
      end
      stimulus::send(pivot, targets);
    end
    checkpoint("reciprocal digits", 20000);

    // Every lane gets three targets of three entries, then three of a long descriptor,
    // then three of five entries, so the one-beat rows of the third descriptor take the
    // slots that the short rows of the first one left, at several read latencies.
    for (int round = 0; round < 4; round++) begin
      read_latency_min = 1 + 20 * round;
      read_latency_max = 1 + 20 * round;
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 20, 60);
      stimulus::make_targets(pivot, 12, 0, 2, 2, 60, targets);
      stimulus::send(pivot, targets);
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 60, 120);
      stimulus::make_targets(pivot, 12, 0, 59, 59, 120, targets);
      stimulus::send(pivot, targets);
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 12, 40);
      stimulus::make_targets(pivot, 12, 0, 4, 4, 40, targets);
      stimulus::send(pivot, targets);
      checkpoint("slot reuse with waiting beats", 50000);
    end
    default_peers();

    // rst_n at each cycle from before a pivot's reciprocal starts until after it ends
    read_latency_min = 20;
    read_latency_max = 20;
    for (int delay = 20; delay <= 90; delay++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 8, 40);
      stimulus::targets_for(pivot, 4, 1'b1, targets);
      stimulus::send(pivot, targets);
      wait_words_taken();
      clk_cycles(delay);
      reset_engine(-1, 8, 1'b1);
      first_descriptor_after_reset();
      checkpoint("rst_n during a reciprocal", 20000);
    end
    default_peers();

    // Writes are held while three descriptors of equal rows take all 32 scoreboard
    // entries, the third taking the last two of each lane. The next descriptor names one
    // of the third's rows as its pivot, a different one in each round.
    for (int round = 0; round < 8; round++) begin
      wr_hold = 1;
      for (int d = 0; d < 3; d++) begin
        pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 16, 60);
        stimulus::make_targets(pivot, (d == 2) ? 8 : 12, 0, 15, 15, 60, filled);
        stimulus::send(pivot, filled);
      end
      wait_words_taken();
      clk_cycles(400);
      stimulus::targets_for(filled[round], 4, 1'b0, targets);
      stimulus::send(filled[round], targets);
      clk_cycles(400);
      wr_hold = 0;
      checkpoint("pivot at a full scoreboard", 50000);
    end

    // Broadcast during the fill
    // A memory pivot's broadcast starts once the fill's first entry is on the fill port
    // and then trails the fill entry by entry, so it ends with the fill. Held until the
    // fill's end, it would still send all 128 entries, one per cycle, after the last
    // pivot beat was taken, and no lane could swap to the target before then. The
    // target's first write must therefore follow that beat by less than the pivot's
    // length. The pivot fills buffer 0 alone, and buffer 1 behind a short descriptor
    // whose pivot still holds buffer 0 at the claim.
    for (int round = 0; round < 6; round++) begin
      read_latency_min = latencies[round / 2];
      read_latency_max = latencies[round / 2];
      arrangement = "alone";
      if (round % 2 == 1) begin
        arrangement = "behind a short descriptor";
        pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 40, 80);
        stimulus::make_targets(pivot, 1, 0, 1, 3, 80, targets);
        stimulus::send(pivot, targets);
      end
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 128, 200);
      stimulus::make_targets(pivot, 1, 0, 2, 4, 200, targets);
      stimulus::send(pivot, targets);
      checkpoint("broadcast during its fill", 20000);
      gap = longint'(first_write_of(targets[0])) - longint'(last_read_of(pivot));
      $display("broadcast during its fill: read latency %0d, %s, target written %0d cycles after the last pivot beat",
               latencies[round / 2], arrangement, gap);
      if (last_read_of(pivot) == 0 || first_write_of(targets[0]) == 0) begin
        fail("broadcast during its fill: the pivot was not read or the target not written");
      end else if (gap >= longint'(stimulus::length_of(pivot))) begin
        fail($sformatf("broadcast during its fill: target written %0d cycles after the last pivot beat; expected under %0d",
                       gap, stimulus::length_of(pivot)));
      end
    end
    default_peers();
  endtask

  // HOLDS
  // The next pivot's descriptor has a single target, and it follows a little later each
  // time. Its header is taken three cycles before its last word, the least that intake
  // allows, which is the least time that a HOLD has before the row's first compare.
  task automatic single_target_sweep(input int low, input int high, output int forwarded, output int read_again);
    longint unsigned taken;
    longint gap;
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    forwarded = 0;
    read_again = 0;
    for (int delay = low; delay <= high; delay++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 30, 120);
      row = stimulus::fitting_target(pivot, 20);
      stimulus::send(pivot, '{row});
      wait_words_taken();
      clk_cycles(delay);
      stimulus::targets_for(row, 1, 1'b1, targets);
      stimulus::send(row, targets);
      wait_words_taken();
      taken = u_sequencer.last_word_cycle;
      idle(20000);
      gap = longint'(first_write_of(row)) - longint'(taken);
      $display("single target sweep: delay %0d, last word %0d cycles before the row's first write, %s", delay, gap,
               taken_from_lane(row) ? "taken from the lane" : "read from memory");
      if (gap > SWEEP_COMPARE_TO_WRITE && !taken_from_lane(row)) begin
        fail($sformatf("single target: the pivot named %0d cycles before its row's first write was read from memory",
                       gap));
      end
      if (taken_from_lane(row)) begin
        forwarded++;
      end else begin
        read_again++;
      end
    end
  endtask

  // A row waits behind a long pass of its lane while descriptors that name it as their
  // pivot and also as a target are rejected, one every 40 cycles. Each HOLD finds the row,
  // and no CAPTURE follows.
  task automatic rejected_holds(input int count, output longint unsigned delay);
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    logic [63:0] words[$];
    longint unsigned sent;
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 100, 300);
    stimulus::targets_for(pivot, 4, 1'b0, targets);
    row = stimulus::fitting_target(pivot, 4);
    targets.push_back(row);
    stimulus::send(pivot, targets);
    wait_words_taken();
    clk_cycles(60);
    sent = cycle;
    for (int k = 0; k < count; k++) begin
      words = '{stimulus::word_of(row, stimulus::length_of(row)), stimulus::word_of(row, stimulus::length_of(row))};
      stimulus::expect_rejected(words);
      wait_words_taken();
      clk_cycles(40);
    end
    idle(20000);
    delay = first_write_of(row) - sent;
  endtask

  task automatic test_holds();
    int forwarded;
    int read_again;
    longint unsigned alone;
    longint unsigned repeated;
    start(10, 5);
    configure(32'h0600_0000, 1'b1, 1'b1);
    read_latency_min = 20;
    read_latency_max = 20;

    single_target_sweep(60, 100, forwarded, read_again);
    checkpoint("single target timing", 50000);
    $display("single target timing: %0d pivots taken from a lane, %0d read again", forwarded, read_again);

    rejected_holds(1, alone);
    checkpoint("one rejected HOLD", 20000);
    rejected_holds(12, repeated);
    checkpoint("rejected HOLDs", 20000);
    $display("rejected HOLDs: the row's first write %0d cycles after the first HOLD with one rejected descriptor, %0d with twelve",
             alone, repeated);
    if (repeated > alone + 48) begin
      fail($sformatf("rejected HOLDs: the row waited %0d cycles longer than with one HOLD, against at most 48",
                     repeated - alone));
    end
    default_peers();
  endtask

  // BOUND PIVOTS AFTER A WAIT
  // D1, D2, A1, A2 and B run with writes held. A2 continues A1, and B names T, the
  // target of A2, as its pivot with the length that A2 leaves. B's tag shares D1's
  // descriptor slot, so B waits at intake until D1's write-back, which comes only once
  // writes resume. B can follow A2 later, its packet can pause after the header, and
  // T's read beats can be held until B's last word. B is then taken before T's first
  // beat, and so before the row's first compare.
  task automatic bound_wait_round(input string label, input int before_header, input int after_header,
                                  input bit hold_row, input int writes_after);
    int unsigned pivot;
    int unsigned row;
    int unsigned target;
    int unsigned targets[$];
    logic [63:0] words[$];
    longint unsigned headers;
    longint unsigned taken;
    longint unsigned resumed;
    bit loaded;
    int violations;

    wr_hold = 1;
    clk_cycles(8);
    headers = u_sequencer.headers_accepted;
    violations = limit_violations;

    // D1 and D2
    for (int d = 0; d < 2; d++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 10, 60);
      stimulus::make_targets(pivot, 1, 10, 9, 9, 60, targets);
      stimulus::send(pivot, targets);
    end

    // A1 and A2
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 8, 60);
    stimulus::send(pivot, '{stimulus::fitting_target(pivot, 2)});
    stimulus::make_targets(pivot, 1, 4, 3, 3, 60, targets);
    row = targets[0];
    stimulus::send(pivot, '{row});
    if (hold_row) begin
      while (reads_of(row) == 0) begin
        @(posedge clk);
      end
      rdata_hold = 1;
    end

    // B
    if (before_header > 0) begin
      wait_words_taken();
      clk_cycles(before_header);
    end
    target = stimulus::fitting_target(row, 5);
    words = '{stimulus::word_of(row, stimulus::length_of(row)), stimulus::word_of(target, stimulus::length_of(target))};
    if (after_header > 0) begin
      void'(stimulus::send_header_first(words));
      while (u_sequencer.headers_accepted < headers + 5) begin
        @(posedge clk);
      end
      clk_cycles(after_header);
      stimulus::queue_words(words[1:1]);
    end else begin
      void'(stimulus::send_words(words));
    end
    wait_words_taken();
    taken = u_sequencer.last_word_cycle;
    loaded = last_read_of(row) != 0;
    rdata_hold = 0;
    clk_cycles(writes_after);
    wr_hold = 0;
    resumed = cycle;
    checkpoint(label, 20000);

    $display("%s: B's header at cycle %0d, last word at %0d, writes resumed at %0d, T read %0d times and first written at %0d",
             label, u_sequencer.last_header_cycle, taken, resumed, reads_of(row), first_write_of(row));
    if (loaded) begin
      fail($sformatf("%s: T was read before B's last word, so the round does not reach a pivot that the limit binds", label));
    end else if (!taken_from_lane(row)) begin
      fail($sformatf("%s: B's pivot T, a target of A2, was read from memory although B was taken before T's first compare; it must reach the lanes within 10 cycles of leaving the merge",
                     label));
    end
    if (limit_violations != violations) begin
      fail($sformatf("%s: B's pivot reached the lanes %0d cycles after its row's first compare, against a limit of 10",
                     label, limit_latency));
    end
  endtask

  task automatic test_bound_wait();
    start(10, 5);
    configure(32'h0A00_0000, 1'b1, 1'b1);
    read_latency_min = 10;
    read_latency_max = 10;
    for (int resume = 20; resume <= 60; resume += 20) begin
      bound_wait_round($sformatf("bound pivot behind a busy descriptor slot, writes %0d cycles after B", resume), 0, 0,
                       1'b0, resume);
    end
    bound_wait_round("bound pivot with a pause after its header", 0, 400, 1'b1, 40);
    bound_wait_round("bound pivot looked up over 48 cycles after its HOLD", 50, 0, 1'b1, 120);
    if (!case_monitor_bound) begin
      $display("bound wait: no case monitor bound, so only reads of the pivot are judged");
    end
    default_peers();
  endtask

  // HOLD TIMERS
  // D1 and D2 give every lane a target, A gives lane 0 its row T, alone or as the third of
  // its three targets, and M has a pivot of its own. B names T as its pivot, so its HOLD
  // finds T as a row of an older descriptor, held for HOLD_CYCLES at most. Writes are held,
  // so B waits at intake for D1's descriptor slot, and its CAPTURE comes about 20 cycles
  // after writes resume, within HOLD_CYCLES of its HOLD in every round. Each round has five
  // descriptors, so T's pair alternates.
  localparam int TIMER_RESUME_CAPTURED = 30;

  task automatic hold_timer_round(input int slot, input int resume);
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    bit forwarded;
    string label;

    label = $sformatf("hold timer, T in slot %0d, writes %0d cycles after B's header", slot, resume);
    wr_hold = 1;
    clk_cycles(8);

    // D1 and D2
    for (int d = 0; d < 2; d++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
      stimulus::make_targets(pivot, 4, 0, 2, 2, 40, targets);
      stimulus::send(pivot, targets);
    end

    // A, whose equal targets go to the lanes in turn
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
    if (slot == 0) begin
      row = stimulus::fitting_target(pivot, 3);
      stimulus::send(pivot, '{row});
    end else begin
      stimulus::make_targets(pivot, 12, 0, 3, 3, 40, targets);
      row = targets[4 * slot];
      stimulus::send(pivot, targets);
    end

    // M and B
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
    stimulus::send(pivot, '{stimulus::fitting_target(pivot, 2)});
    stimulus::send(row, '{stimulus::fitting_target(row, 2)});
    wait_words_taken();
    while (cycle < u_sequencer.last_header_cycle + longint'(resume)) begin
      @(posedge clk);
    end
    wr_hold = 0;
    checkpoint(label, 20000);

    forwarded = taken_from_lane(row);
    $display("%s: B's header at cycle %0d, T read %0d times and first written at %0d", label,
             u_sequencer.last_header_cycle, reads_of(row), first_write_of(row));
    if (!forwarded) begin
      fail($sformatf("%s: T was read from memory, so its hold ended before the CAPTURE that came within %0d cycles",
                     label, engine_pkg::HOLD_CYCLES));
    end
  endtask

  task automatic test_hold_timer();
    start(10, 5);
    configure(32'h0B00_0000, 1'b1, 1'b1);
    read_latency_min = 10;
    read_latency_max = 10;
    for (int slot = 0; slot <= 2; slot += 2) begin
      for (int resume = 10; resume <= TIMER_RESUME_CAPTURED; resume += 4) begin
        hold_timer_round(slot, resume);
      end
    end
    default_peers();
  endtask

  // PLANNED HOLDS
  // Writes are held. D1 to D3 give every lane a short pass, and A gives lane 0 its long
  // row R and then T, as A's five equal targets go to the lanes in turn. Lane 0 runs out
  // of output credits near the end of R, so T is planned but unstarted when B, which names
  // T as its pivot, is sent. B's HOLD is bound for T and taken by T's plan
  // record. B waits at intake for D1's descriptor slot, and writes resume more than
  // HOLD_CYCLES after its header, so T must stay held until B's CAPTURE. Record and pair
  // of T alternate together from round to round, and a descriptor of eight targets between
  // two sweeps changes which record goes with which pair.
  localparam int PLANNED_HOLD_RESUME = 80;

  task automatic planned_hold_round(input int extra);
    int unsigned pivot;
    int unsigned row;
    int unsigned targets[$];
    longint unsigned headers;
    longint unsigned header;
    string label;

    label = $sformatf("planned hold, %0d extra entries in R and T", extra);
    wr_hold = 1;
    clk_cycles(8);

    // D1 to D3
    for (int d = 0; d < 3; d++) begin
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
      stimulus::make_targets(pivot, 4, 0, 1, 1, 40, targets);
      stimulus::send(pivot, targets);
    end

    // A
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
    stimulus::make_targets(pivot, 5, extra, 3, 3, 200, targets);
    row = targets[4];
    stimulus::send(pivot, targets);
    wait_words_taken();
    clk_cycles(400);

    // B
    headers = u_sequencer.headers_accepted;
    stimulus::send(row, '{stimulus::fitting_target(row, 2)});
    while (u_sequencer.headers_accepted == headers
           || cycle < u_sequencer.last_header_cycle + longint'(PLANNED_HOLD_RESUME)) begin
      @(posedge clk);
    end
    header = u_sequencer.last_header_cycle;
    wr_hold = 0;
    checkpoint(label, 20000);

    $display("%s: B's header at cycle %0d, T read %0d times, first written at %0d",
             label, header, reads_of(row), first_write_of(row));
    if (!taken_from_lane(row)) begin
      fail($sformatf("%s: T was read from memory, so its bound hold ended before B's CAPTURE", label));
    end
  endtask

  task automatic test_planned_hold();
    int unsigned pivot;
    int unsigned targets[$];
    start(10, 5);
    configure(32'h0C00_0000, 1'b1, 1'b1);
    read_latency_min = 10;
    read_latency_max = 10;
    for (int part = 0; part < 2; part++) begin
      for (int extra = 14; extra <= 18; extra++) begin
        planned_hold_round(extra);
      end

      // two passes per lane in one descriptor, so T's record changes for the same pair
      pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 4, 40);
      stimulus::make_targets(pivot, 8, 0, 1, 1, 40, targets);
      stimulus::send(pivot, targets);
      checkpoint("planned hold, a descriptor of eight targets", 20000);
    end
    default_peers();
  endtask

  // HEADERS AT AN AXI RESET
  // A one-target descriptor is taken and the next packet waits at the port while
  // axi_rst_n clears CONTROL and ROW_BASE. The descriptors start on either phase of
  // axi_clk and the reset a little later each round, so that ENABLE clears in each cycle
  // around the one in which desc_ready rises for the waiting header.
  localparam logic [31:0] AXI_RESET_BASE = 32'h1234_5C00;

  task automatic axi_reset_round(input int phase, input int delay, output bit early);
    int unsigned pivot;
    int unsigned waiting;
    int unsigned targets[$];
    int none[$];
    longint unsigned words;
    longint unsigned headers;

    configure(AXI_RESET_BASE, 1'b1, 1'b1);
    drive_point(phase);
    words = u_sequencer.words_accepted;
    headers = u_sequencer.headers_accepted;
    pivot = stimulus::make_pivot(stimulus::random_range(16, 30000), 20, 100);
    stimulus::targets_for(pivot, 1, 1'b1, targets);
    stimulus::send(pivot, targets);
    waiting = stimulus::create_row(stimulus::random_range(16, 30000), stimulus::normal_value(), none);
    stimulus::make_targets(waiting, 3, 12, 0, 0, 60, targets);
    stimulus::send(waiting, targets);
    while (u_sequencer.words_accepted < words + 2) begin
      @(posedge clk);
    end
    while (cycle < u_sequencer.last_word_cycle + longint'(delay)) begin
      @(posedge clk);
    end
    reset_axi(0, 4, 1'b1);
    clk_cycles(40);
    early = u_sequencer.headers_accepted == headers + 2;
    $display("axi reset header: phase %0d, delay %0d, ENABLE cleared at cycle %0d, waiting header %s", phase, delay,
             enable_clear_cycle, early ? $sformatf("taken at cycle %0d", u_sequencer.last_header_cycle) : "still offered");
    if (headers_while_clear > 0) begin
      return;
    end

    // The waiting packet runs at the restored base.
    configure(AXI_RESET_BASE, 1'b1, 1'b1);
    idle(20000);
    check_memory("header after axi_rst_n");
    check_counters();
    u_trace.clear();
    row_reference::expected_events.delete();
    row_reference::expected_event_total = 0;
    stimulus::segment_regions.delete();
  endtask

  task automatic test_axi_reset_header();
    int early_count;
    int late_count;
    bit early;
    start(10, 5);
    read_latency_min = 20;
    read_latency_max = 20;
    early_count = 0;
    late_count = 0;
    enable_watch = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 4; delay <= 24; delay += 2) begin
        axi_reset_round(phase, delay, early);
        if (headers_while_clear > 0) begin
          // Long enough for the descriptor's reads and writes to reach the memory model
          clk_cycles(300);
          return;
        end
        if (early) begin
          early_count++;
        end else begin
          late_count++;
        end
      end
    end
    enable_watch = 1'b0;
    $display("axi reset header: %0d waiting headers taken before ENABLE cleared, %0d after the host set it again",
             early_count, late_count);
    if (early_count == 0 || late_count == 0) begin
      fail("axi reset header: the sweep did not reach both a header taken before the reset and one held until ENABLE was set again");
    end
    default_peers();
  endtask
