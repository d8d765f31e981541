// AXI4-Lite control and status registers on axi_clk.
module control_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // write address and data
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,

  // write response
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // read
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // clk-domain status, read as levels
  input  logic        busy,
  input  logic [31:0] desc_done_count,
  input  logic [31:0] rows_done_count,
  input  logic [31:0] err_desc_count,
  input  logic [31:0] err_pivot_count,
  input  logic [31:0] err_lead_count,
  input  logic [31:0] err_overflow_count,
  input  logic [31:0] trace_drops_count,

  // control outputs
  output logic        enable,
  output logic        trace_enable,
  output logic [21:0] row_base,
  output logic        clear_err_desc,
  output logic        clear_err_pivot,
  output logic        clear_err_lead,
  output logic        clear_err_overflow,
  output logic        clear_trace_drops
);

  localparam logic [31:0] ID_VALUE = 32'h5255_4531;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER OFFSETS
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_ROW_BASE = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_DESC_DONE = 10'h004;
  localparam logic [9:0] WORD_ROWS_DONE = 10'h005;
  localparam logic [9:0] WORD_ERR_DESC = 10'h006;
  localparam logic [9:0] WORD_ERR_PIVOT = 10'h007;
  localparam logic [9:0] WORD_ERR_LEAD = 10'h008;
  localparam logic [9:0] WORD_ERR_OVERFLOW = 10'h009;
  localparam logic [9:0] WORD_TRACE_DROPS = 10'h00A;

  // WRITE CHANNELS
  // AW and W are held separately. The write takes effect in the cycle in which
  // the second of them is accepted, so a read accepted in that cycle sees the
  // old value and any later read the new one.
  logic        aw_held;
  logic [9:0]  aw_word_held;
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        aw_accept;
  logic        w_accept;
  logic        aw_present;
  logic        w_present;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign aw_present = aw_held | aw_accept;
  assign w_present = w_held | w_accept;
  assign write_fire = aw_present & w_present;
  assign write_word = aw_held ? aw_word_held : axi_awaddr[11:2];
  assign write_data = w_held ? w_data_held : axi_wdata;
  assign write_strb = w_held ? w_strb_held : axi_wstrb;
  assign aw_held_next = aw_present & !write_fire;
  assign w_held_next = w_present & !write_fire;
  assign bvalid_next = write_fire | (axi_bvalid & !axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= !aw_held_next & !bvalid_next;
      axi_wready <= !w_held_next & !bvalid_next;
      axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_word_held <= axi_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_held <= axi_wdata;
      w_strb_held <= axi_wstrb;
    end
  end

  // WRITE DECODE
  logic write_control;
  logic write_row_base;
  logic write_known;

  assign write_control = write_fire & (write_word == WORD_CONTROL);
  assign write_row_base = write_fire & (write_word == WORD_ROW_BASE);
  assign write_known = write_word <= WORD_TRACE_DROPS;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      axi_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // CONTROL AND ROW_BASE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      trace_enable <= 1'b0;
      row_base <= '0;
    end else begin
      if (write_control & write_strb[0]) begin
        enable <= write_data[0];
        trace_enable <= write_data[1];
      end
      if (write_row_base & write_strb[1]) begin
        row_base[5:0] <= write_data[15:10];
      end
      if (write_row_base & write_strb[2]) begin
        row_base[13:6] <= write_data[23:16];
      end
      if (write_row_base & write_strb[3]) begin
        row_base[21:14] <= write_data[31:24];
      end
    end
  end

  // COUNTER CLEARS
  // Each clear is a level of one axi_clk cycle. Clearing is idempotent, so the
  // clk domain may act on it in both of its cycles.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      clear_err_desc <= 1'b0;
      clear_err_pivot <= 1'b0;
      clear_err_lead <= 1'b0;
      clear_err_overflow <= 1'b0;
      clear_trace_drops <= 1'b0;
    end else begin
      clear_err_desc <= write_fire & (write_word == WORD_ERR_DESC);
      clear_err_pivot <= write_fire & (write_word == WORD_ERR_PIVOT);
      clear_err_lead <= write_fire & (write_word == WORD_ERR_LEAD);
      clear_err_overflow <= write_fire & (write_word == WORD_ERR_OVERFLOW);
      clear_trace_drops <= write_fire & (write_word == WORD_TRACE_DROPS);
    end
  end

  // READ
  logic        ar_accept;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_known;

  assign ar_accept = axi_arvalid & axi_arready;
  assign rvalid_next = ar_accept | (axi_rvalid & !axi_rready);
  assign read_word = axi_araddr[11:2];
  assign read_known = read_word <= WORD_TRACE_DROPS;

  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {30'b0, trace_enable, enable};
      WORD_ROW_BASE: read_value = {row_base, 10'b0};
      WORD_STATUS: read_value = {31'b0, busy};
      WORD_DESC_DONE: read_value = desc_done_count;
      WORD_ROWS_DONE: read_value = rows_done_count;
      WORD_ERR_DESC: read_value = err_desc_count;
      WORD_ERR_PIVOT: read_value = err_pivot_count;
      WORD_ERR_LEAD: read_value = err_lead_count;
      WORD_ERR_OVERFLOW: read_value = err_overflow_count;
      WORD_TRACE_DROPS: read_value = trace_drops_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
      axi_arready <= !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (ar_accept) begin
      axi_rdata <= read_value;
      axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
