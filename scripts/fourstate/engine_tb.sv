`timescale 1ns / 1ps

module engine_tb;

  // Sampling starts at the edge after each reset has reached the last register
  // of its domain, which takes 5 clk edges for rst_n and 4 axi_clk edges for
  // axi_rst_n, counted from the first edge that sees the port low.
  localparam int CLK_FIRST_SAMPLE = 6;
  localparam int AXI_FIRST_SAMPLE = 5;
  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         row_rreq_valid;
  logic         row_rreq_ready = 1'b1;
  logic [31:0]  row_rreq_addr;
  logic [1:0]   row_rreq_beats;
  logic         row_rdata_valid = 1'b0;
  logic         row_rdata_ready;
  logic [255:0] row_rdata_data = '0;
  logic         row_rdata_last = 1'b0;
  logic         row_wr_valid;
  logic         row_wr_ready = 1'b1;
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
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         trace_valid;
  logic         trace_ready = 1'b1;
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
  // Both clocks rise at 0.5 ns, then clk every 1 ns and axi_clk every 2 ns.
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  int clk_edge = 0;
  int axi_edge = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge axi_clk) axi_edge <= axi_edge + 1;

  // RESETS
  // Both ports are low from time 0 and rise at 8 ns, after 8 clk edges and
  // 4 axi_clk edges sampled low.
  initial begin
    #(RESET_EDGES * 1.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  // UNKNOWN CHECKS
  int errors = 0;
  int clk_samples = 0;
  int axi_samples = 0;

  task automatic known(string name, logic [255:0] value, int edge_number, string clock);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 2000) begin
        $display("FOURSTATE X %s at %s edge %0d value %0b", name, clock, edge_number, value);
      end
    end
  endtask

  always @(posedge clk) begin
    if (clk_edge + 1 >= CLK_FIRST_SAMPLE) begin
      clk_samples++;
      known("row_rreq_valid", row_rreq_valid, clk_edge + 1, "clk");
      known("row_rreq_beats", row_rreq_beats, clk_edge + 1, "clk");
      known("row_rdata_ready", row_rdata_ready, clk_edge + 1, "clk");
      known("row_wr_valid", row_wr_valid, clk_edge + 1, "clk");
      known("row_wr_mask", row_wr_mask, clk_edge + 1, "clk");
      known("desc_ready", desc_ready, clk_edge + 1, "clk");
      known("trace_valid", trace_valid, clk_edge + 1, "clk");
      known("scan_out", scan_out, clk_edge + 1, "clk");
      if (row_rreq_valid === 1'b1) begin
        known("row_rreq_addr@valid", row_rreq_addr, clk_edge + 1, "clk");
      end
      if (row_wr_valid === 1'b1) begin
        known("row_wr_addr@valid", row_wr_addr, clk_edge + 1, "clk");
        for (int p = 0; p < 5; p++) begin
          if (row_wr_mask[p] === 1'b1) begin
            known($sformatf("row_wr_data.entry%0d@mask", p), row_wr_data[48 * p +: 48], clk_edge + 1, "clk");
          end
        end
      end
      if (trace_valid === 1'b1) begin
        known("trace_data@valid", trace_data, clk_edge + 1, "clk");
      end
    end
  end

  always @(posedge axi_clk) begin
    if (axi_edge + 1 >= AXI_FIRST_SAMPLE) begin
      axi_samples++;
      known("axi_awready", axi_awready, axi_edge + 1, "axi_clk");
      known("axi_wready", axi_wready, axi_edge + 1, "axi_clk");
      known("axi_bvalid", axi_bvalid, axi_edge + 1, "axi_clk");
      known("axi_bresp", axi_bresp, axi_edge + 1, "axi_clk");
      known("axi_arready", axi_arready, axi_edge + 1, "axi_clk");
      known("axi_rvalid", axi_rvalid, axi_edge + 1, "axi_clk");
      known("axi_rresp", axi_rresp, axi_edge + 1, "axi_clk");
      if (axi_rvalid === 1'b1) begin
        known("axi_rdata@valid", axi_rdata, axi_edge + 1, "axi_clk");
      end
    end
  end

  // MEMORY RESPONDER
  // Rows live at row_id * 1024. Pivot row 1 is (0, 2.0) (5, 1.0), target row 2
  // is (0, 4.0) (7, 1.0), so the target becomes (5, -2.0) (7, 1.0).
  localparam logic [47:0] PIVOT_LEAD = {16'd0, 32'h4000_0000};
  localparam logic [47:0] PIVOT_NEXT = {16'd5, 32'h3F80_0000};
  localparam logic [47:0] TARGET_LEAD = {16'd0, 32'h4080_0000};
  localparam logic [47:0] TARGET_NEXT = {16'd7, 32'h3F80_0000};
  localparam logic [47:0] RESULT_FILL = {16'd5, 32'hC000_0000};
  localparam logic [47:0] RESULT_KEPT = {16'd7, 32'h3F80_0000};

  function automatic logic [255:0] memory_beat(logic [31:0] address);
    case (address)
      32'h0000_0400: return {160'b0, PIVOT_NEXT, PIVOT_LEAD};
      32'h0000_0800: return {160'b0, TARGET_NEXT, TARGET_LEAD};
      default: return '0;
    endcase
  endfunction

  logic [255:0] read_beats [$];
  logic         read_lasts [$];
  int           read_requests = 0;
  int           bad_requests = 0;
  int           writes = 0;
  int           good_writes = 0;

  always @(posedge clk) begin
    if (rst_n && row_rreq_valid === 1'b1 && row_rreq_ready) begin
      read_requests++;
      if (row_rreq_addr !== 32'h400 && row_rreq_addr !== 32'h800) begin
        bad_requests++;
      end
      for (int b = 0; b < row_rreq_beats; b++) begin
        read_beats.push_back(memory_beat(row_rreq_addr + 32 * b));
        read_lasts.push_back(b == row_rreq_beats - 1);
      end
    end
    if (rst_n && row_rdata_valid && row_rdata_ready === 1'b1) begin
      void'(read_beats.pop_front());
      void'(read_lasts.pop_front());
    end
    row_rdata_valid <= read_beats.size() != 0;
    row_rdata_data <= read_beats.size() != 0 ? read_beats[0] : '0;
    row_rdata_last <= read_lasts.size() != 0 ? read_lasts[0] : 1'b0;

    if (rst_n && row_wr_valid === 1'b1 && row_wr_ready) begin
      writes++;
      if (row_wr_addr === 32'h800 && row_wr_mask === 5'b00011
          && row_wr_data[47:0] === RESULT_FILL && row_wr_data[95:48] === RESULT_KEPT) begin
        good_writes++;
      end else begin
        $display("FOURSTATE unexpected write %h mask %b data %h", row_wr_addr, row_wr_mask, row_wr_data[95:0]);
      end
    end
  end

  // TRACE SINK
  logic [31:0] events [$];

  always @(posedge clk) begin
    if (rst_n && trace_valid === 1'b1 && trace_ready) begin
      events.push_back(trace_data);
    end
  end

  // AXI MASTER
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1;
        axi_wvalid <= 1'b0;
      end
    end
    do @(posedge axi_clk); while (axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(posedge axi_clk); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
  endtask

  // DESCRIPTOR
  task automatic send_word(logic [63:0] word, logic last);
    desc_valid <= 1'b1;
    desc_data <= word;
    desc_last <= last;
    do @(posedge clk); while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
    desc_last <= 1'b0;
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int          started;
    bit          done;

    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    @(posedge axi_clk);
    axi_write(12'h004, 32'h3);
    @(posedge clk);
    send_word({36'b0, 8'd2, 20'd1}, 1'b0);
    send_word({36'b0, 8'd2, 20'd2}, 1'b1);

    done = 0;
    started = clk_edge;
    while (!done && clk_edge - started < TIMEOUT_CYCLES) begin
      axi_read(12'h010, value);
      done = value === 32'd1;
    end
    repeat (40) @(posedge clk);
    axi_read(12'h00C, value);

    if (!done) begin
      errors++;
      $display("FOURSTATE descriptor not done after %0d cycles", TIMEOUT_CYCLES);
    end
    if (value !== 32'd0) begin
      errors++;
      $display("FOURSTATE STATUS is %h after the descriptor", value);
    end
    if (bad_requests != 0 || read_requests == 0) begin
      errors++;
      $display("FOURSTATE %0d read requests, %0d to other rows", read_requests, bad_requests);
    end
    if (writes != 1 || good_writes != 1) begin
      errors++;
      $display("FOURSTATE %0d row writes, %0d as expected", writes, good_writes);
    end
    if (events.size() != 2 || events[0] !== 32'h1020_0002 || events[1] !== 32'h4000_0001) begin
      errors++;
      $display("FOURSTATE %0d trace events, expected 10200002 and 40000001", events.size());
      foreach (events[i]) begin
        $display("FOURSTATE trace event %h", events[i]);
      end
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS row_update_engine: %0d clk samples from edge %0d, %0d axi_clk samples from edge %0d, one descriptor written and done",
               clk_samples, CLK_FIRST_SAMPLE, axi_samples, AXI_FIRST_SAMPLE);
    end else begin
      $display("FOURSTATE FAIL row_update_engine: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #((IDLE_CYCLES + TIMEOUT_CYCLES + 500) * 1.0);
    $display("FOURSTATE FAIL row_update_engine: watchdog at %0t", $time);
    $finish;
  end

endmodule
