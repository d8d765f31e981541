module row_update_engine_tb;

  import bench_pkg::*;
  import row_reference_pkg::*;
  import stimulus_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // ENGINE PORTS
  logic         row_rreq_valid;
  logic         row_rreq_ready;
  logic [31:0]  row_rreq_addr;
  logic [1:0]   row_rreq_beats;
  logic         row_rdata_valid;
  logic         row_rdata_ready;
  logic [255:0] row_rdata_data;
  logic         row_rdata_last;
  logic         row_wr_valid;
  logic         row_wr_ready;
  logic [31:0]  row_wr_addr;
  logic [255:0] row_wr_data;
  logic [4:0]   row_wr_mask;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         desc_last;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         trace_valid;
  logic         trace_ready;
  logic [31:0]  trace_data;
  logic         scan_en;
  logic         test_mode;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  row_update_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .row_rreq_valid  (row_rreq_valid),
    .row_rreq_ready  (row_rreq_ready),
    .row_rreq_addr   (row_rreq_addr),
    .row_rreq_beats  (row_rreq_beats),
    .row_rdata_valid (row_rdata_valid),
    .row_rdata_ready (row_rdata_ready),
    .row_rdata_data  (row_rdata_data),
    .row_rdata_last  (row_rdata_last),
    .row_wr_valid    (row_wr_valid),
    .row_wr_ready    (row_wr_ready),
    .row_wr_addr     (row_wr_addr),
    .row_wr_data     (row_wr_data),
    .row_wr_mask     (row_wr_mask),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_last       (desc_last),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .trace_valid     (trace_valid),
    .trace_ready     (trace_ready),
    .trace_data      (trace_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PEERS
  memory_controller_model u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_rreq_valid  (row_rreq_valid),
    .row_rreq_ready  (row_rreq_ready),
    .row_rreq_addr   (row_rreq_addr),
    .row_rreq_beats  (row_rreq_beats),
    .row_rdata_valid (row_rdata_valid),
    .row_rdata_ready (row_rdata_ready),
    .row_rdata_data  (row_rdata_data),
    .row_rdata_last  (row_rdata_last),
    .row_wr_valid    (row_wr_valid),
    .row_wr_ready    (row_wr_ready),
    .row_wr_addr     (row_wr_addr),
    .row_wr_data     (row_wr_data),
    .row_wr_mask     (row_wr_mask)
  );

  descriptor_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .desc_last  (desc_last)
  );

  trace_sink u_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .trace_valid (trace_valid),
    .trace_ready (trace_ready),
    .trace_data  (trace_data)
  );

  axi_lite_master u_axi (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // CLOCK GENERATION
  // axi_clk is clk divided by two, with rising edges aligned.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CYCLE COUNT AND WATCHDOG
  longint unsigned watchdog_cycles;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // RESET RULES ON THE ENGINE PORTS
  // desc_ready and the row stream handshakes are low from the fourth edge after rst_n
  // falls and for three edges after it rises. trace_valid, which has no stated bound,
  // is given two more edges on the way in.
  logic [2:0]      engine_low_edges;
  logic [2:0]      engine_high_edges;
  logic            engine_reset_seen;
  longint unsigned engine_rise_cycle;
  logic            engine_offers;

  initial begin
    engine_low_edges = 3'd0;
    engine_high_edges = 3'd0;
    engine_reset_seen = 1'b0;
    engine_rise_cycle = 0;
  end

  assign engine_offers = desc_ready || row_rreq_valid || row_rdata_ready || row_wr_valid;

  function automatic string port_levels();
    return $sformatf("desc_ready %0b row_rreq_valid %0b row_rdata_ready %0b row_wr_valid %0b trace_valid %0b; expected all 0",
                     desc_ready, row_rreq_valid, row_rdata_ready, row_wr_valid, trace_valid);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_low_edges <= (engine_low_edges == 3'd7) ? 3'd7 : engine_low_edges + 3'd1;
      engine_high_edges <= 3'd0;
      engine_reset_seen <= 1'b1;
      if ((engine_low_edges >= 3'd3 && engine_offers) || (engine_low_edges >= 3'd5 && trace_valid)) begin
        fail($sformatf("%0d edges into rst_n: %s", engine_low_edges + 1, port_levels()));
      end
    end else begin
      engine_low_edges <= 3'd0;
      engine_high_edges <= (engine_high_edges == 3'd7) ? 3'd7 : engine_high_edges + 3'd1;
      if (engine_high_edges == 3'd0) begin
        engine_rise_cycle <= cycle;
      end
      if (engine_reset_seen && engine_high_edges < 3'd3 && (engine_offers || trace_valid)) begin
        fail($sformatf("%0d edges after rst_n rose: %s", engine_high_edges + 1, port_levels()));
      end
    end
  end

  // HEADERS WHILE ENABLE IS CLEAR
  // Armed by a test. CONTROL and ROW_BASE clear at the third axi_clk edge at which
  // axi_rst_n is sampled low. From the next clk edge, until the port has taken both
  // halves of a CONTROL write that sets ENABLE, a header taken is an error.
  bit              enable_watch;
  bit              enable_clear;
  int              axi_low_edges;
  bit              control_address_taken;
  bit              enable_data_taken;
  longint unsigned enable_clear_cycle;
  int              headers_while_clear;

  initial begin
    enable_watch = 1'b0;
    enable_clear = 1'b0;
    axi_low_edges = 0;
    control_address_taken = 1'b0;
    enable_data_taken = 1'b0;
    enable_clear_cycle = 0;
    headers_while_clear = 0;
  end

  logic control_address_now;
  logic enable_data_now;

  assign control_address_now = control_address_taken || (axi_awvalid && axi_awready && axi_awaddr[11:2] == REG_CONTROL[11:2]);
  assign enable_data_now = enable_data_taken || (axi_wvalid && axi_wready && axi_wdata[0] && axi_wstrb[0]);

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges <= axi_low_edges + 1;
      control_address_taken <= 1'b0;
      enable_data_taken <= 1'b0;
      if (axi_low_edges == 2 && enable_watch) begin
        enable_clear <= 1'b1;
        enable_clear_cycle <= cycle;
      end
    end else begin
      axi_low_edges <= 0;
      if (control_address_now && enable_data_now) begin
        enable_clear <= 1'b0;
      end
      if (axi_awvalid && axi_awready) begin
        control_address_taken <= axi_awaddr[11:2] == REG_CONTROL[11:2];
      end
      if (axi_wvalid && axi_wready) begin
        enable_data_taken <= axi_wdata[0] && axi_wstrb[0];
      end
      if (axi_bvalid && axi_bready) begin
        control_address_taken <= 1'b0;
        enable_data_taken <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (enable_clear && desc_valid && desc_ready && !u_sequencer.in_packet) begin
      headers_while_clear++;
      fail($sformatf("header of row 0x%05h taken after axi_rst_n cleared ENABLE and ROW_BASE at cycle %0d, before the host set ENABLE again; no descriptor may be accepted until then",
                     desc_data[19:0], enable_clear_cycle));
    end
  end

  // TIMING TASKS
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs driven by the tests change a quarter period after a clk edge. Phase 0 is an
  // edge that axi_clk shares, phase 1 the edge between.
  task automatic drive_point(input int phase);
    @(posedge clk);
    while ((axi_clk == 1'b1) != (phase == 0)) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
  endtask

  // REGISTER ACCESS SERVER
  // Every register access goes through one process, so the AXI tasks are expanded
  // only once in the compiled bench.
  int          access_kind;
  bit          access_pending;
  logic [11:0] access_read_address;
  logic [11:0] access_write_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  int          access_delay [3];
  logic [31:0] access_read_data;
  logic [1:0]  access_read_response;
  logic [1:0]  access_write_response;
  bit          access_done;

  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_BOTH = 2;

  initial begin
    access_pending = 1'b0;
    forever begin
      wait (access_pending);
      case (access_kind)
        ACCESS_READ: u_axi.read(access_read_address, access_delay[0], access_delay[1], access_read_data,
                                access_read_response, access_done);
        ACCESS_WRITE: u_axi.write(access_write_address, access_write_data, access_strobe, access_delay[0],
                                  access_delay[1], access_delay[2], access_write_response, access_done);
        default: u_axi.read_and_write(access_read_address, access_write_address, access_write_data, access_strobe,
                                      access_read_data, access_read_response, access_write_response, access_done);
      endcase
      access_pending = 1'b0;
    end
  end

  // A negative address delay offers the address at once.
  task automatic axi_read(input logic [11:0] address, input int address_delay, input int data_delay,
                          output logic [31:0] data, output logic [1:0] response, output bit done);
    wait (!access_pending);
    access_kind = ACCESS_READ;
    access_read_address = address;
    access_delay[0] = address_delay;
    access_delay[1] = data_delay;
    access_pending = 1'b1;
    wait (!access_pending);
    data = access_read_data;
    response = access_read_response;
    done = access_done;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response, output bit done);
    wait (!access_pending);
    access_kind = ACCESS_WRITE;
    access_write_address = address;
    access_write_data = data;
    access_strobe = strobe;
    access_delay[0] = address_delay;
    access_delay[1] = data_delay;
    access_delay[2] = response_delay;
    access_pending = 1'b1;
    wait (!access_pending);
    response = access_write_response;
    done = access_done;
  endtask

  task automatic axi_read_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] read_data,
                                output logic [1:0] read_response, output logic [1:0] write_response, output bit done);
    wait (!access_pending);
    access_kind = ACCESS_BOTH;
    access_read_address = read_address;
    access_write_address = write_address;
    access_write_data = data;
    access_strobe = strobe;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
    read_response = access_read_response;
    write_response = access_write_response;
    done = access_done;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, 0, 0, data, response, done);
    if (!done) begin
      fail($sformatf("axi: read of 0x%03h did not complete", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("axi: read of 0x%03h gave response %0d; expected OKAY", address, response));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, 0, 0, 0, response, done);
    if (!done) begin
      fail($sformatf("axi: write of 0x%03h did not complete", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("axi: write of 0x%03h gave response %0d; expected OKAY", address, response));
    end
  endtask

  // Only the bits that the register map defines are compared.
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [31:0] defined;
    defined = (address == REG_CONTROL) ? 32'h3 : (address == REG_STATUS) ? 32'h1 : 32'hFFFF_FFFF;
    register_read(address, data);
    if ((data & defined) != (expected & defined)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h; expected 0x%08h", name, address, data, expected));
    end
  endtask

  // ROW_BASE and the trace switch change only while the engine is idle.
  task automatic configure(input logic [31:0] base, input bit enable, input bit trace);
    register_write(REG_ROW_BASE, base);
    register_write(REG_CONTROL, {30'd0, trace, enable});
    stimulus::current_base = base;
    row_reference::trace_enabled = trace;
  endtask

  task automatic clear_error_counters();
    register_write(REG_ERR_DESC, 32'd0);
    register_write(REG_ERR_PIVOT, 32'd0);
    register_write(REG_ERR_LEAD, 32'd0);
    register_write(REG_ERR_OVERFLOW, 32'd0);
    row_reference::expected_err_desc = 0;
    row_reference::expected_err_pivot = 0;
    row_reference::expected_err_lead = 0;
    row_reference::expected_err_overflow = 0;
  endtask

  // PEER SETTINGS
  task automatic default_peers();
    read_latency_min = 12;
    read_latency_max = 40;
    read_queue_beats = 96;
    rreq_ready_percent = 100;
    rdata_valid_percent = 100;
    wr_ready_percent = 100;
    desc_valid_percent = 100;
    trace_ready_percent = 100;
    rreq_hold = 0;
    rdata_hold = 0;
    wr_hold = 0;
    desc_hold = 0;
    trace_hold = 0;
  endtask

  // CHECKS
  task automatic report_open_work();
    int shown;
    int record;
    $display("  descriptor words queued %0d, write-backs open %0d, read beats owed %0d",
             descriptor_words.size(), row_reference::writebacks_open, u_memory.beats_owed());
    shown = 0;
    foreach (row_reference::writeback_queue[region]) begin
      if (shown < 6 && row_reference::writeback_queue[region].size() > 0) begin
        record = row_reference::writeback_queue[region][0];
        $display("  row region 0x%06h: write-back of %0d entries, %0d beats accepted", region,
                 row_reference::writeback_length[record], row_reference::writeback_sent[record]);
        shown++;
      end
    end
  endtask

  // A run with work left and no transfer on any row or descriptor stream for
  // STALL_CYCLES is taken as a hang.
  localparam int STALL_CYCLES = 4000;

  task automatic wait_idle(input int limit);
    longint unsigned start;
    longint unsigned quiet;
    logic [31:0] status;
    logic [31:0] done_count;
    start = cycle;
    forever begin
      clk_cycles(48);
      if (descriptor_words.size() == 0 && row_reference::writebacks_open == 0 && u_memory.beats_owed() == 0) begin
        register_read(REG_STATUS, status);
        register_read(REG_DESC_DONE, done_count);
        if (!status[0] && done_count == row_reference::expected_desc_done) begin
          return;
        end
      end
      quiet = cycle - ((u_memory.last_activity_cycle > u_sequencer.last_word_cycle) ? u_memory.last_activity_cycle
                                                                                     : u_sequencer.last_word_cycle);
      if (cycle - start > longint'(limit) || quiet > STALL_CYCLES) begin
        register_read(REG_STATUS, status);
        register_read(REG_DESC_DONE, done_count);
        fail($sformatf("engine not idle after %0d cycles, %0d without a transfer: STATUS 0x%08h, DESC_DONE %0d of %0d",
                       cycle - start, quiet, status, done_count, row_reference::expected_desc_done));
        report_open_work();
        $display("BENCH FAIL: the engine hangs");
        $finish;
      end
    end
  endtask

  task automatic check_counters();
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_DESC_DONE, row_reference::expected_desc_done, "DESC_DONE");
    expect_register(REG_ROWS_DONE, row_reference::expected_rows_done, "ROWS_DONE");
    expect_register(REG_ERR_DESC, row_reference::expected_err_desc, "ERR_DESC");
    expect_register(REG_ERR_PIVOT, row_reference::expected_err_pivot, "ERR_PIVOT");
    expect_register(REG_ERR_LEAD, row_reference::expected_err_lead, "ERR_LEAD");
    expect_register(REG_ERR_OVERFLOW, row_reference::expected_err_overflow, "ERR_OVERFLOW");
  endtask

  // Every event received is expected, and received plus dropped is every event.
  task automatic check_trace();
    logic [31:0] drops;
    int remaining [logic [31:0]];
    int unexpected;
    longint unsigned quiet_since;
    quiet_since = cycle;
    while (cycle - quiet_since < 64) begin
      clk_cycles(8);
      if (trace_valid || u_trace.last_event_cycle > quiet_since) begin
        quiet_since = cycle;
      end
    end
    register_read(REG_TRACE_DROPS, drops);
    remaining = row_reference::expected_events;
    unexpected = 0;
    foreach (u_trace.received[i]) begin
      if (!remaining.exists(u_trace.received[i]) || remaining[u_trace.received[i]] == 0) begin
        unexpected++;
        if (unexpected <= 3) begin
          fail($sformatf("trace: unexpected event 0x%08h", u_trace.received[i]));
        end
      end else begin
        remaining[u_trace.received[i]] = remaining[u_trace.received[i]] - 1;
      end
    end
    if (u_trace.received.size() + int'(drops) != row_reference::expected_event_total) begin
      fail($sformatf("trace: %0d events received and %0d dropped; expected %0d events", u_trace.received.size(),
                     drops, row_reference::expected_event_total));
    end
    u_trace.clear();
    row_reference::expected_events.delete();
    row_reference::expected_event_total = 0;
    if (drops != 32'd0) begin
      register_write(REG_TRACE_DROPS, 32'hFFFF_FFFF);
      expect_register(REG_TRACE_DROPS, 32'd0, "TRACE_DROPS after a write");
    end
  endtask

  task automatic check_memory(input string label);
    int mismatches;
    mismatches = row_reference::compare_images(1);
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d memory beats differ from the reference", label, mismatches));
    end
  endtask

  task automatic run_checkpoint(input string label, input int limit);
    wait_idle(limit);
    check_memory(label);
    check_counters();
    check_trace();
    stimulus::segment_regions.delete();
    $display("checkpoint %s at cycle %0d: %0d descriptors run, %0d rejected, %0d entries written",
             label, cycle, row_reference::descriptors_executed, row_reference::descriptors_rejected,
             u_memory.entries_written);
  endtask

  // CHECKPOINT SERVER
  // Checkpoints also run in one process of their own, for the same reason.
  bit    checkpoint_pending;
  bit    checkpoint_full;
  string checkpoint_label;
  int    checkpoint_limit;

  initial begin
    checkpoint_pending = 1'b0;
    forever begin
      wait (checkpoint_pending);
      if (checkpoint_full) begin
        run_checkpoint(checkpoint_label, checkpoint_limit);
      end else begin
        wait_idle(checkpoint_limit);
      end
      checkpoint_pending = 1'b0;
    end
  end

  // Waits for the engine to finish, then checks memory, counters and trace.
  task automatic checkpoint(input string label, input int limit);
    wait (!checkpoint_pending);
    checkpoint_full = 1'b1;
    checkpoint_label = label;
    checkpoint_limit = limit;
    checkpoint_pending = 1'b1;
    wait (!checkpoint_pending);
  endtask

  task automatic idle(input int limit);
    wait (!checkpoint_pending);
    checkpoint_full = 1'b0;
    checkpoint_limit = limit;
    checkpoint_pending = 1'b1;
    wait (!checkpoint_pending);
  endtask

  // RESETS
  // The engine's reset loses the rows named since the last checkpoint, and its peers
  // and counters start again.
  task automatic engine_reset_bookkeeping();
    foreach (stimulus::segment_regions[region]) begin
      row_reference::taint(region);
    end
    stimulus::segment_regions.delete();
    row_reference::clear_expectations();
    u_trace.clear();
  endtask

  // A phase below 0 changes the reset a quarter period from now instead of at the next
  // drive point. The reset stays low for exactly the given number of edges.
  task automatic reset_engine(input int phase, input int low_cycles, input bit offer);
    if (phase >= 0) begin
      drive_point(phase);
    end else begin
      #(period_ns / 4.0);
    end
    rst_n = 1'b0;
    engine_reset_bookkeeping();
    clk_cycles(low_cycles);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    if (offer) begin
      stimulus::good_descriptor();
    end
  endtask

  task automatic reset_axi(input int phase, input int low_cycles, input bit access);
    if (phase >= 0) begin
      drive_point(phase);
    end else begin
      #(period_ns / 4.0);
    end
    axi_rst_n = 1'b0;
    repeat (low_cycles) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    if (access) begin
      first_access_after_axi_reset();
    end
  endtask

  task automatic reset_both(input int phase, input int engine_cycles, input int axi_cycles, input bit offer);
    if (phase >= 0) begin
      drive_point(phase);
    end else begin
      #(period_ns / 4.0);
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    engine_reset_bookkeeping();
    fork
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
        first_access_after_axi_reset();
      end
      begin
        clk_cycles(engine_cycles);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        if (offer) begin
          stimulus::good_descriptor();
        end
      end
    join
  endtask

  task automatic start(input int engine_cycles, input int axi_cycles);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    default_peers();
    fork
      begin
        clk_cycles(engine_cycles);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
        axi_read(REG_ID, -1, 0, data, response, done);
        if (!done || response != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("first access after reset: ID 0x%08h, response %0d", data, response));
        end
      end
    join
    clk_cycles(8);
  endtask

  // FIRST ACCESSES
  // A descriptor offered from the first cycle after rst_n rises must be taken by the
  // eighth edge. desc_ready may rise four cycles after rst_n, and we allow four more.
  task automatic first_descriptor_after_reset();
    int edge_number;
    clk_cycles(12);
    if (u_sequencer.first_header_after_reset < engine_rise_cycle) begin
      fail("no descriptor taken in the 12 cycles after rst_n rose");
      return;
    end
    edge_number = int'(u_sequencer.first_header_after_reset - engine_rise_cycle) + 1;
    if (edge_number > 8) begin
      fail($sformatf("first descriptor after rst_n taken at edge %0d; expected by edge 8", edge_number));
    end
    $display("first descriptor after rst_n taken at edge %0d", edge_number);
  endtask

  // The AXI master offers a read of CONTROL in the first cycle after axi_rst_n rises.
  task automatic first_access_after_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(REG_CONTROL, -1, 0, data, response, done);
    if (!done || response != RESP_OKAY || data[1:0] != 2'b00) begin
      fail($sformatf("first access after axi_rst_n: CONTROL 0x%08h, response %0d; expected 0", data, response));
    end
    expect_register(REG_ROW_BASE, 32'd0, "ROW_BASE after axi_rst_n");
  endtask

  // A pivot that was a target of the descriptor before and was read no more often
  // than it was named as a target came from a lane.
  task automatic report_forwarding();
    int forwarded;
    int reads;
    int unsigned region;
    forwarded = 0;
    foreach (row_reference::forward_candidates[i]) begin
      region = row_reference::forward_candidates[i];
      reads = 0;
      if (u_memory.row_reads.exists(region)) begin
        reads = u_memory.row_reads[region];
      end
      if (reads <= row_reference::target_uses[region]) begin
        forwarded++;
      end
    end
    $display("pivots taken from a lane without a read: %0d of %0d that were targets of the descriptor before",
             forwarded, row_reference::forward_candidates.size());
  endtask

  // RATE
  function automatic real window_rate();
    if (!u_memory.rate_low_seen || !u_memory.rate_high_seen || u_memory.rate_high_cycle <= u_memory.rate_low_cycle) begin
      return 0.0;
    end
    return real'(u_memory.rate_high_entries - u_memory.rate_low_entries)
           / (4.0 * real'(u_memory.rate_high_cycle - u_memory.rate_low_cycle));
  endfunction

  `include "row_update_engine_tests.svh"

  // TEST SELECTION
  initial begin
    string test_name;
    int seed;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 13'd0;
    seed = 1;
    test_name = "workload";
    watchdog_cycles = 150000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    show_transfers = $test$plusargs("show_transfers");
    stimulus::seed_stimulus(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "dependent": test_dependent();
      "forward": test_forward();
      "errors": test_errors();
      "throttle": test_throttle();
      "axi": test_axi();
      "resets": test_resets();
      "protocol": test_protocol();
      "index_reuse": test_index_reuse();
      "index_reuse_memory": test_index_reuse_memory();
      "corners": test_corners();
      "holds": test_holds();
      "bound_wait": test_bound_wait();
      "hold_timer": test_hold_timer();
      "planned_hold": test_planned_hold();
      "axi_reset_header": test_axi_reset_header();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_forwarding();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
