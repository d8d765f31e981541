module control_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        busy = 1'b0;
  logic [31:0] counters [7];
  logic        enable;
  logic        trace_enable;
  logic [21:0] row_base;
  logic [4:0]  clear;

  control_regs dut (
    .axi_clk            (clk),
    .axi_rst_n          (rst_n),
    .axi_awvalid        (awvalid),
    .axi_awready        (awready),
    .axi_awaddr         (awaddr),
    .axi_wvalid         (wvalid),
    .axi_wready         (wready),
    .axi_wdata          (wdata),
    .axi_wstrb          (wstrb),
    .axi_bvalid         (bvalid),
    .axi_bready         (bready),
    .axi_bresp          (bresp),
    .axi_arvalid        (arvalid),
    .axi_arready        (arready),
    .axi_araddr         (araddr),
    .axi_rvalid         (rvalid),
    .axi_rready         (rready),
    .axi_rdata          (rdata),
    .axi_rresp          (rresp),
    .busy               (busy),
    .desc_done_count    (counters[0]),
    .rows_done_count    (counters[1]),
    .err_desc_count     (counters[2]),
    .err_pivot_count    (counters[3]),
    .err_lead_count     (counters[4]),
    .err_overflow_count (counters[5]),
    .trace_drops_count  (counters[6]),
    .enable             (enable),
    .trace_enable       (trace_enable),
    .row_base           (row_base),
    .clear_err_desc     (clear[0]),
    .clear_err_pivot    (clear[1]),
    .clear_err_lead     (clear[2]),
    .clear_err_overflow (clear[3]),
    .clear_trace_drops  (clear[4])
  );

  always #1 clk = !clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // CLEAR MONITOR
  int clear_cycles [5];

  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (clear[i]) clear_cycles[i]++;
    end
  end

  // CHANNEL DRIVERS
  // Inputs change at the falling edge; a handshake is seen at the rising edge.
  task automatic put_aw(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    while (!awready) @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
  endtask

  task automatic put_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge clk);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!wready) @(negedge clk);
    @(negedge clk);
    wvalid = 1'b0;
  endtask

  task automatic get_b(output logic [1:0] response, input int delay);
    repeat (delay) @(negedge clk);
    bready = 1'b1;
    while (!bvalid) @(negedge clk);
    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    int aw_delay;
    int w_delay;
    aw_delay = $urandom_range(2);
    w_delay = $urandom_range(2);
    fork
      put_aw(address, aw_delay);
      put_w(data, strobe, w_delay);
      get_b(response, $urandom_range(2));
    join
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    arvalid = 1'b1;
    araddr = address;
    while (!arready) @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    repeat ($urandom_range(2)) @(negedge clk);
    rready = 1'b1;
    while (!rvalid) @(negedge clk);
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response,
                             input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    read(address, data, resp);
    check(data == value, $sformatf("%s: read %08x, expected %08x", name, data, value));
    check(resp == response, $sformatf("%s: rresp %0d, expected %0d", name, resp, response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response, input string name);
    logic [1:0] resp;
    write(address, data, strobe, resp);
    check(resp == response, $sformatf("%s: bresp %0d, expected %0d", name, resp, response));
  endtask

  initial begin
    logic [31:0] model_control;
    logic [31:0] model_base;

    for (int i = 0; i < 7; i++) counters[i] = 32'h1000_0000 * (i + 1) + 32'(i);

    // RESET
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    repeat (4) begin
      @(negedge clk);
      check(!awready & !wready & !arready & !bvalid & !rvalid, "channels idle in reset");
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!enable & !trace_enable & (row_base == '0), "reset values");

    // REGISTER MAP
    expect_read(12'h000, 32'h5255_4531, 2'b00, "ID");
    expect_read(12'h004, 32'h0, 2'b00, "CONTROL after reset");
    expect_read(12'h008, 32'h0, 2'b00, "ROW_BASE after reset");
    busy = 1'b1;
    expect_read(12'h00C, 32'h1, 2'b00, "STATUS busy");
    busy = 1'b0;
    expect_read(12'h00C, 32'h0, 2'b00, "STATUS idle");
    for (int i = 0; i < 7; i++) begin
      expect_read(12'(12'h010 + 4 * i), counters[i], 2'b00, $sformatf("counter %0d", i));
    end
    expect_read(12'h02C, 32'h0, 2'b10, "offset 0x02C");
    expect_read(12'h800, 32'h0, 2'b10, "offset 0x800");
    expect_read(12'hFFC, 32'h0, 2'b10, "offset 0xFFC");

    // WRITES
    expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, 2'b00, "CONTROL write");
    expect_read(12'h004, 32'h3, 2'b00, "CONTROL keeps bits 1:0");
    check(enable & trace_enable, "CONTROL outputs");
    expect_write(12'h004, 32'h0, 4'hE, 2'b00, "CONTROL write without byte 0");
    expect_read(12'h004, 32'h3, 2'b00, "CONTROL unchanged by masked write");
    expect_write(12'h004, 32'h1, 4'h1, 2'b00, "CONTROL enable only");
    check(enable & !trace_enable, "CONTROL enable only outputs");
    expect_write(12'h008, 32'hFFFF_FFFF, 4'hF, 2'b00, "ROW_BASE write");
    expect_read(12'h008, 32'hFFFF_FC00, 2'b00, "ROW_BASE bits 9:0 read 0");
    expect_write(12'h008, 32'h1234_5678, 4'h4, 2'b00, "ROW_BASE byte 2");
    expect_read(12'h008, 32'hFF34_FC00, 2'b00, "ROW_BASE byte 2 only");
    expect_write(12'h000, 32'h0, 4'hF, 2'b00, "write to ID");
    expect_read(12'h000, 32'h5255_4531, 2'b00, "ID unchanged");
    expect_write(12'h010, 32'h0, 4'hF, 2'b00, "write to DESC_DONE");
    expect_write(12'h030, 32'h0, 4'hF, 2'b10, "write to 0x030");
    expect_write(12'h400, 32'h0, 4'hF, 2'b10, "write to 0x400");
    expect_read(12'h004, 32'h1, 2'b00, "CONTROL unchanged by bad writes");

    // CLEARS
    for (int i = 0; i < 5; i++) begin
      int count_before;
      count_before = clear_cycles[i];
      expect_write(12'(12'h018 + 4 * i), 32'h0, 4'h0, 2'b00, $sformatf("clear %0d", i));
      repeat (2) @(negedge clk);
      check(clear_cycles[i] == count_before + 1, $sformatf("clear %0d is one axi_clk cycle", i));
    end
    expect_write(12'h014, 32'h0, 4'hF, 2'b00, "write to ROWS_DONE");
    check(clear_cycles[0] == 1 && clear_cycles[4] == 1, "no clear from a write elsewhere");

    // SAME-CYCLE READ AND WRITE
    // AW, W and AR go in the same cycle; the read returns the value from before.
    fork
      begin
        logic [1:0] resp;
        write(12'h008, 32'hABCD_E400, 4'hF, resp);
      end
      begin
        expect_read(12'h008, 32'hFF34_FC00, 2'b00, "read in the write's cycle");
      end
    join
    expect_read(12'h008, 32'hABCD_E400, 2'b00, "read after the write");
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h004;
    wvalid = 1'b1;
    wdata = 32'h2;
    wstrb = 4'h1;
    arvalid = 1'b1;
    araddr = 12'h004;
    check(awready & wready & arready, "all three channels ready together");
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check(rvalid & (rdata == 32'h1), "same-cycle read sees CONTROL from before the write");
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h004, 32'h2, 2'b00, "CONTROL after same-cycle write");

    // BACK TO BACK
    // Reads issued without gaps, then writes, checking against a model.
    model_control = 32'h2;
    model_base = 32'hABCD_E400;
    for (int n = 0; n < 300; n++) begin
      int kind;
      kind = $urandom_range(3);
      if (kind == 0) begin
        logic [31:0] value;
        logic [3:0]  strobe;
        value = $urandom;
        strobe = 4'($urandom);
        expect_write(12'h004, value, strobe, 2'b00, "random CONTROL write");
        if (strobe[0]) model_control = {30'b0, value[1:0]};
      end else if (kind == 1) begin
        logic [31:0] value;
        logic [3:0]  strobe;
        value = $urandom;
        strobe = 4'($urandom);
        expect_write(12'h008, value, strobe, 2'b00, "random ROW_BASE write");
        for (int b = 1; b < 4; b++) begin
          if (strobe[b]) model_base[8 * b +: 8] = value[8 * b +: 8];
        end
        model_base[9:0] = '0;
      end else if (kind == 2) begin
        expect_read(12'h004, model_control, 2'b00, "random CONTROL read");
      end else begin
        expect_read(12'h008, model_base, 2'b00, "random ROW_BASE read");
      end
    end

    // RESET IN MID-TRANSACTION
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 12'h004;
    @(negedge clk);
    awvalid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!awready & !wready & !bvalid & !rvalid & !arready, "channels idle in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!enable & (row_base == '0), "CONTROL and ROW_BASE reset");
    expect_write(12'h008, 32'h0000_0400, 4'hF, 2'b00, "write after reset");
    expect_read(12'h008, 32'h0000_0400, 2'b00, "read after reset");

    if (errors == 0) begin
      $display("PASS control_regs");
    end else begin
      $display("FAIL control_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL control_regs: watchdog");
    $finish;
  end

endmodule
