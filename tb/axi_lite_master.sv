module axi_lite_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import bench_pkg::*;

  localparam int WAIT_LIMIT = 4000;

  real drive_delay;

  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;
  logic arvalid_q;
  logic rready_q;

  longint unsigned axi_cycle = 0;
  longint unsigned aw_cycle;
  longint unsigned w_cycle;
  longint unsigned ar_cycle;
  longint unsigned b_cycle;
  longint unsigned r_cycle;

  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 2.0;
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    bready_q = 1'b0;
    arvalid_q = 1'b0;
    rready_q = 1'b0;
    axi_awaddr = 12'd0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_araddr = 12'd0;
    aw_cycle = 0;
    w_cycle = 0;
    ar_cycle = 0;
    b_cycle = 0;
    r_cycle = 0;
  end

  // The master is reset with axi_rst_n, so its valids drop with it.
  assign axi_awvalid = awvalid_q & axi_rst_n;
  assign axi_wvalid = wvalid_q & axi_rst_n;
  assign axi_bready = bready_q & axi_rst_n;
  assign axi_arvalid = arvalid_q & axi_rst_n;
  assign axi_rready = rready_q & axi_rst_n;

  // CHANNEL TASKS
  // Signals change half a clk period after the falling edge of axi_clk, away from
  // every clk edge, and are sampled at the rising edge.
  task automatic drive_edge();
    @(negedge axi_clk);
    #(drive_delay);
  endtask

  task automatic send_address(input logic [11:0] address, input int delay, output bit done);
    int waited;
    repeat (delay) drive_edge();
    axi_awaddr = address;
    awvalid_q = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && axi_rst_n && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      done = axi_awvalid && axi_awready;
      waited++;
    end
    if (done) begin
      aw_cycle = axi_cycle;
    end else if (axi_rst_n) begin
      fail($sformatf("axi: awready did not come for address 0x%03h", address));
    end
    drive_edge();
    awvalid_q = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay, output bit done);
    int waited;
    repeat (delay) drive_edge();
    axi_wdata = data;
    axi_wstrb = strobe;
    wvalid_q = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && axi_rst_n && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      done = axi_wvalid && axi_wready;
      waited++;
    end
    if (done) begin
      w_cycle = axi_cycle;
    end else if (axi_rst_n) begin
      fail("axi: wready did not come");
    end
    drive_edge();
    wvalid_q = 1'b0;

    // W is free to change once taken, so the held write must not follow it.
    axi_wdata = ~data;
    axi_wstrb = ~strobe;
  endtask

  task automatic take_response(input int delay, output logic [1:0] response, output bit done);
    int waited;
    repeat (delay) drive_edge();
    bready_q = 1'b1;
    done = 1'b0;
    waited = 0;
    response = 2'b11;
    while (!done && axi_rst_n && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      done = axi_bvalid && axi_bready;
      response = axi_bresp;
      waited++;
    end
    if (done) begin
      b_cycle = axi_cycle;
    end else if (axi_rst_n) begin
      fail("axi: bvalid did not come");
    end
    drive_edge();
    bready_q = 1'b0;
  endtask

  task automatic send_read_address(input logic [11:0] address, input int delay, output bit done);
    int waited;
    repeat (delay) drive_edge();
    axi_araddr = address;
    arvalid_q = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && axi_rst_n && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      done = axi_arvalid && axi_arready;
      waited++;
    end
    if (done) begin
      ar_cycle = axi_cycle;
    end else if (axi_rst_n) begin
      fail($sformatf("axi: arready did not come for address 0x%03h", address));
    end
    drive_edge();
    arvalid_q = 1'b0;
  endtask

  task automatic take_read_data(input int delay, output logic [31:0] data, output logic [1:0] response, output bit done);
    int waited;
    repeat (delay) drive_edge();
    rready_q = 1'b1;
    done = 1'b0;
    waited = 0;
    data = 32'd0;
    response = 2'b11;
    while (!done && axi_rst_n && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      done = axi_rvalid && axi_rready;
      data = axi_rdata;
      response = axi_rresp;
      waited++;
    end
    if (done) begin
      r_cycle = axi_cycle;
    end else if (axi_rst_n) begin
      fail("axi: rvalid did not come");
    end
    drive_edge();
    rready_q = 1'b0;
  endtask

  // TRANSACTIONS
  // A transaction cut by axi_rst_n returns done = 0.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int address_delay, input int data_delay, input int response_delay,
                       output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    bit response_done;
    drive_edge();
    fork
      send_address(address, address_delay, address_done);
      send_data(data, strobe, data_delay, data_done);
    join
    response = 2'b11;
    response_done = 1'b0;
    if (address_done && data_done) begin
      take_response(response_delay, response, response_done);
    end
    done = address_done && data_done && response_done;
  endtask

  task automatic read(input logic [11:0] address, input int address_delay, input int data_delay,
                      output logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    // A negative delay offers the address at once, for an access right after a reset.
    if (address_delay >= 0) begin
      drive_edge();
    end
    send_read_address(address, (address_delay < 0) ? 0 : address_delay, address_done);
    data = 32'd0;
    response = 2'b11;
    data_done = 1'b0;
    if (address_done) begin
      take_read_data(data_delay, data, response, data_done);
    end
    done = address_done && data_done;
  endtask

  // Read and write presented in the same cycle
  task automatic read_and_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                input logic [31:0] data, input logic [3:0] strobe,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output logic [1:0] write_response, output bit done);
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit read_done;
    bit write_done;
    drive_edge();
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = 2'b11;
    read_data = 32'd0;
    read_response = 2'b11;
    fork
      begin
        fork
          send_address(write_address, 0, address_done);
          send_data(data, strobe, 0, data_done);
        join
        if (address_done && data_done) begin
          take_response(0, write_response, write_done);
        end
      end
      begin
        send_read_address(read_address, 0, read_address_done);
        if (read_address_done) begin
          take_read_data(0, read_data, read_response, read_done);
        end
      end
    join
    done = write_done && read_done;
  endtask

  // PORT CHECKS
  logic [1:0] low_edges;
  logic [2:0] high_edges;
  logic       reset_seen;
  logic       held_b;
  logic [1:0] held_bresp;
  logic       held_r;
  logic [33:0] held_rpayload;
  int         writes_open;
  int         reads_open;

  initial begin
    low_edges = 2'd0;
    high_edges = 3'd0;
    reset_seen = 1'b0;
    held_b = 1'b0;
    held_bresp = 2'd0;
    held_r = 1'b0;
    held_rpayload = '0;
    writes_open = 0;
    reads_open = 0;
  end

  always_ff @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (!axi_rst_n) begin
      low_edges <= (low_edges == 2'd3) ? 2'd3 : low_edges + 2'd1;
      high_edges <= 3'd0;
      reset_seen <= 1'b1;
      held_b <= 1'b0;
      held_r <= 1'b0;
      writes_open <= 0;
      reads_open <= 0;
      if (low_edges == 2'd3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail($sformatf("axi: in reset, awready %0b wready %0b arready %0b bvalid %0b rvalid %0b; expected all 0",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end else begin
      low_edges <= 2'd0;
      high_edges <= (high_edges == 3'd7) ? 3'd7 : high_edges + 3'd1;
      if (reset_seen && high_edges < 3'd2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail($sformatf("axi: %0d edges after reset, awready %0b wready %0b arready %0b bvalid %0b rvalid %0b; expected all 0",
                       high_edges + 1, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (held_b && (!axi_bvalid || axi_bresp != held_bresp)) begin
        fail("axi: bvalid or bresp changed while bvalid and not bready");
      end
      if (held_r && (!axi_rvalid || {axi_rdata, axi_rresp} != held_rpayload)) begin
        fail("axi: rvalid, rdata or rresp changed while rvalid and not rready");
      end
      held_b <= axi_bvalid && !axi_bready;
      held_bresp <= axi_bresp;
      held_r <= axi_rvalid && !axi_rready;
      held_rpayload <= {axi_rdata, axi_rresp};
      if (axi_wvalid && axi_wready) begin
        writes_open <= writes_open + 1 - int'(axi_bvalid && axi_bready);
      end else begin
        writes_open <= writes_open - int'(axi_bvalid && axi_bready);
      end
      if (axi_bvalid && axi_bready && writes_open == 0) begin
        fail("axi: write response with no write outstanding");
      end
      if (axi_arvalid && axi_arready) begin
        reads_open <= reads_open + 1 - int'(axi_rvalid && axi_rready);
      end else begin
        reads_open <= reads_open - int'(axi_rvalid && axi_rready);
      end
      if (axi_rvalid && axi_rready && reads_open == 0) begin
        fail("axi: read data with no read outstanding");
      end
    end
  end

endmodule
