// Four row-store banks as two pairs, with registered bank inputs.
module row_store
  import engine_pkg::*;
#(
  localparam int BANKS = 4                        // bank b: pair b[1], stored entries of parity b[0]
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic fill_pair,

  // WRITES TO THE FILL PAIR BY PARITY
  input  logic [1:0] write_valid,
  input  logic [1:0][7:0] write_address,
  input  logic [1:0][ENTRY_W-1:0] write_entry,

  // READS BY BANK
  input  logic [BANKS-1:0] read_valid,
  input  logic [BANKS-1:0][7:0] read_address,
  output logic [BANKS-1:0][ENTRY_W-1:0] read_entry   // data of the reads issued two cycles earlier
);

  // Assertions are judged once this module's reset has been low for
  // RESET_SEEN_EDGES edges in a row. From a random start the synchronizer and
  // partition registers can pass a reset pulse of up to three edges before the
  // port's own reset arrives, too short to clear the pipelines. No logic reads
  // reset_seen, so synthesis removes it.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : reset_edges + 3'(reset_edges < 3'(RESET_SEEN_EDGES));
    reset_seen <= reset_seen | (!rst_n & (reset_edges == 3'(RESET_SEEN_EDGES - 1)));
  end

  // BANK INPUT REGISTERS
  // Reads reach a fill pair only once it is complete, so they never meet a write.
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [1:0][ENTRY_W-1:0] bank_data;
  logic [1:0] data_clk;
  logic [BANKS-1:0] write_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_here[b] = 1'(b >> 1) == fill_pair && write_valid[b & 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= read_valid | write_here;
      bank_write <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_address[b] <= write_here[b] ? write_address[b & 1] : read_address[b];
    end
  end

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    !(|(read_valid & write_here)))
    else $error("row_store: read and write of one bank in the same cycle");

  // Both pairs' banks of one parity share the write data register, and only the
  // fill pair's bank has its write enable set.
  for (genvar e = 0; e < 2; e++) begin : g_data
    logic [ENTRY_W-1:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid[e]),
      .test_mode (test_mode),
      .gated_clk (data_clk[e])
    );

    always_ff @(posedge data_clk[e]) begin
      data <= write_entry[e];
    end

    assign bank_data[e] = data;
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] read_data;

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({{(64 - ENTRY_W){1'b0}}, bank_data[b & 1]}),
      .read_data  (read_data)
    );

    assign read_entry[b] = read_data[ENTRY_W-1:0];
  end

endmodule
