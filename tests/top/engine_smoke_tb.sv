module engine_smoke_tb;
  import engine_pkg::*;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         row_rreq_valid;
  logic         row_rreq_ready = 1'b0;
  logic [31:0]  row_rreq_addr;
  logic [1:0]   row_rreq_beats;
  logic         row_rdata_valid = 1'b0;
  logic         row_rdata_ready;
  logic [255:0] row_rdata_data = '0;
  logic         row_rdata_last = 1'b0;
  logic         row_wr_valid;
  logic         row_wr_ready = 1'b0;
  logic [31:0]  row_wr_addr;
  logic [255:0] row_wr_data;
  logic [4:0]   row_wr_mask;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         desc_last = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         trace_valid;
  logic         trace_ready = 1'b0;
  logic [31:0]  trace_data;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (13'b0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // axi_clk is clk divided by two with aligned rising edges.
  always #0.5 clk = !clk;
  always #1 axi_clk = !axi_clk;

  string directory;
  int    stall_percent;
  int    latency;
  int    trace_stall;

  // MEMORY
  logic [255:0] memory [int unsigned];
  logic [255:0] read_snapshot [$];
  logic         read_last [$];
  int           read_due [$];
  longint       cycle;
  int           beats_written;
  int           requests;

  always @(posedge clk) cycle++;

  function automatic logic [255:0] memory_beat(input logic [31:0] address);
    if (memory.exists(address[31:5])) return memory[address[31:5]];
    return '0;
  endfunction

  // Read data is taken when the request is accepted.
  always @(posedge clk) begin
    if (rst_n && row_rreq_valid && row_rreq_ready) begin
      for (int b = 0; b < int'(row_rreq_beats); b++) begin
        read_snapshot.push_back(memory_beat(row_rreq_addr + 32 * b));
        read_last.push_back(b == int'(row_rreq_beats) - 1);
        read_due.push_back(int'(cycle) + latency);
      end
      requests++;
    end
    if (rst_n && row_wr_valid && row_wr_ready) begin
      logic [255:0] stored;
      stored = memory_beat(row_wr_addr);
      for (int p = 0; p < 5; p++) begin
        if (row_wr_mask[p]) stored[48 * p +: 48] = row_wr_data[48 * p +: 48];
      end
      memory[row_wr_addr[31:5]] = stored;
      beats_written++;
    end
  end

  // Inputs change at the falling edge. A beat offered there with ready high
  // is transferred at the next rising edge, because ready is a register.
  logic beat_transferred = 1'b0;

  always @(negedge clk) begin
    row_rreq_ready = $urandom_range(99) >= stall_percent;
    row_wr_ready = $urandom_range(99) >= stall_percent;
    trace_ready = $urandom_range(99) >= trace_stall;
    if (beat_transferred) begin
      void'(read_snapshot.pop_front());
      void'(read_last.pop_front());
      void'(read_due.pop_front());
    end
    if (row_rdata_valid && !beat_transferred) begin
      beat_transferred = row_rdata_ready;
    end else if (read_snapshot.size() > 0 && read_due[0] <= int'(cycle) && $urandom_range(99) >= stall_percent / 2) begin
      row_rdata_valid = 1'b1;
      row_rdata_data = read_snapshot[0];
      row_rdata_last = read_last[0];
      beat_transferred = row_rdata_ready;
    end else begin
      row_rdata_valid = 1'b0;
      beat_transferred = 1'b0;
    end
  end

  // ACTIVITY
  int captures_ok;
  int captures_refused;
  int direct_fills;
  int memory_pivots;
  int lane_entries;
  int target_waits;
  longint first_output = 0;
  longint last_output = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.lane_capture_valid[l]) begin
          if (dut.lane_capture_ok[l]) captures_ok++;
          else captures_refused++;
        end
        if (dut.lane_out_valid[l]) begin
          lane_entries++;
          if (first_output == 0) first_output = cycle;
          last_output = cycle;
        end
      end
      if (dut.capture_direct_start) direct_fills++;
      if (dut.pivot_read_accept) memory_pivots++;
      if (dut.sb_resp_valid && dut.sb_resp_hit && dut.u_dispatch.resolve_state == dut.u_dispatch.R_TARGET_LOOKUP) target_waits++;
    end
  end

  // TRACE
  int trace_file;

  always @(posedge clk) begin
    if (rst_n && trace_valid && trace_ready) begin
      $fdisplay(trace_file, "trace %08x", trace_data);
    end
  end

  // AXI
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!(axi_awready && axi_wready)) @(negedge axi_clk);
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(negedge axi_clk);
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (!axi_arready) @(negedge axi_clk);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_clk);
    data = axi_rdata;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  // MAIN
  initial begin
    int          file;
    int          expected_done;
    logic [31:0] row_base;
    logic [31:0] value;
    logic [63:0] words [$];
    logic        lasts [$];
    string       names [7];

    names = '{"DESC_DONE", "ROWS_DONE", "ERR_DESC", "ERR_PIVOT", "ERR_LEAD", "ERR_OVERFLOW", "TRACE_DROPS"};
    if (!$value$plusargs("dir=%s", directory)) directory = "build/top/smoke";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 10;
    if (!$value$plusargs("latency=%d", latency)) latency = 20;
    if (!$value$plusargs("trace_stall=%d", trace_stall)) trace_stall = stall_percent;
    if (!$value$plusargs("done=%d", expected_done)) expected_done = 1;
    if (!$value$plusargs("base=%h", row_base)) row_base = '0;

    // memory image
    file = $fopen({directory, "/memory.txt"}, "r");
    if (file == 0) begin
      $display("FAIL engine_smoke: no memory image");
      $finish;
    end
    while (!$feof(file)) begin
      logic [31:0]  address;
      logic [255:0] data;
      if ($fscanf(file, "%h %h\n", address, data) == 2) memory[address[31:5]] = data;
    end
    $fclose(file);

    // descriptors
    file = $fopen({directory, "/descriptors.txt"}, "r");
    while (!$feof(file)) begin
      logic [63:0] word;
      int          last;
      if ($fscanf(file, "%h %d\n", word, last) == 2) begin
        words.push_back(word);
        lasts.push_back(last != 0);
      end
    end
    $fclose(file);
    trace_file = $fopen({directory, "/trace.txt"}, "w");

    // reset
    // The control registers are written while the core is still in reset, then
    // desc_ready must rise after the fourth rising edge that follows rst_n.
    repeat (10) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    axi_write(12'h008, row_base);
    axi_write(12'h004, 32'h3);
    @(negedge clk);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge clk);
      if (desc_ready != (edge_count == 4)) begin
        $display("FAIL engine_smoke: desc_ready is %b after rising edge %0d of the reset release", desc_ready, edge_count);
      end
    end

    // descriptors
    fork
      begin
        for (int i = 0; i < words.size(); i++) begin
          @(negedge clk);
          while ($urandom_range(99) < stall_percent) @(negedge clk);
          desc_valid = 1'b1;
          desc_data = words[i];
          desc_last = lasts[i];
          while (!desc_ready) @(negedge clk);
          @(negedge clk);
          desc_valid = 1'b0;
        end
      end
    join_none

    // completion
    do begin
      repeat (200) @(negedge clk);
      axi_read(12'h010, value);
    end while (value != 32'(expected_done));
    do begin
      axi_read(12'h00C, value);
    end while (value[0]);
    trace_stall = 0;
    repeat (200) @(negedge clk);

    // results
    file = $fopen({directory, "/result.txt"}, "w");
    for (int i = 0; i < 7; i++) begin
      axi_read(12'(12'h010 + 4 * i), value);
      $fdisplay(file, "counter %s %0d", names[i], value);
    end
    foreach (memory[key]) begin
      $fdisplay(file, "beat %08x %064x", {key[26:0], 5'b0}, memory[key]);
    end
    $fdisplay(file, "cycles %0d requests %0d beats_written %0d lane_entries %0d captures %0d refused %0d direct %0d memory_pivots %0d target_waits %0d output_span %0d",
              cycle, requests, beats_written, lane_entries, captures_ok, captures_refused, direct_fills, memory_pivots, target_waits,
              last_output - first_output + 1);
    $fclose(file);
    $fclose(trace_file);

    // reset assertion: the row ports and desc_ready fall within three cycles
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (desc_ready | row_rreq_valid | row_rdata_ready | row_wr_valid) begin
      $display("FAIL engine_smoke: a row port or desc_ready still active three cycles into reset");
    end
    $display("DONE engine_smoke at cycle %0d", cycle);
    $finish;
  end

  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 2000000;
    #(limit * 1ns);
    $display("FAIL engine_smoke: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
