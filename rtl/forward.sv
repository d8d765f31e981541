// Fill port register, feeding the staging buffers and the direct broadcast path.
module forward
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // fill port
  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               fill_last,
  input  logic               fill_empty,
  input  logic               fill_buffer,
  input  logic               fill_direct,

  // registered fill
  output logic               entry_valid,
  output logic [ENTRY_W-1:0] entry,
  output logic               entry_last,
  output logic               empty,
  output logic               buffer,

  // direct path
  output logic               direct_valid
);

  // FILL PORT REGISTER
  // This is register 7 of the forwarding loop. Nothing but the entry select
  // in the broadcast unit may sit between it and the broadcast register.
  logic valid_port;
  logic empty_port;
  logic direct_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      empty_port <= 1'b0;
    end else begin
      valid_port <= fill_valid;
      empty_port <= fill_empty;
    end
  end

  always_ff @(posedge clk) begin
    entry <= fill_entry;
    entry_last <= fill_last;
    buffer <= fill_buffer;
    direct_port <= fill_direct;
  end

  // ENTRY QUALIFIERS
  // fill_empty carries no entry and wins over fill_valid in the same cycle.
  assign entry_valid = valid_port & !empty_port;
  assign empty = empty_port;
  assign direct_valid = entry_valid & direct_port;

endmodule
