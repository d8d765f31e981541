// Fill port multiplexer between the captured lane's output and pivot entries read from memory.
module fill_mux
  import engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // lane outputs, registered in the band
  input  logic [LANES-1:0]              lane_out_valid,
  input  logic [LANES-1:0][ENTRY_W-1:0] lane_out_entry,
  input  logic [LANES-1:0]              lane_out_eor,
  input  logic [LANES-1:0][1:0]         lane_out_error,
  input  logic [LANES-1:0]              lane_out_fwd,
  input  logic [LANES-1:0]              lane_out_first,

  // capture control
  input  logic [LANES-1:0]              capture_select,
  input  logic                          capture_buffer,
  input  logic                          direct_ok,
  output logic                          capture_direct_start,
  output logic                          capture_end,
  output logic                          capture_end_empty_error,

  // pivot entries from memory
  input  logic                          memory_valid,
  input  logic [ENTRY_W-1:0]            memory_entry,
  input  logic                          memory_last,
  input  logic                          memory_buffer,
  output logic                          memory_hold,

  // fill port
  output logic                          fill_valid,
  output logic [ENTRY_W-1:0]            fill_entry,
  output logic                          fill_last,
  output logic                          fill_empty,
  output logic                          fill_buffer,
  output logic                          fill_direct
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

  // CAPTURED LANE
  // The lane outputs come from the top's register in the band, one cycle
  // after the lane, and this path ends at the pivot fill-port register. The
  // select is a register, and each lane's entry is gated by its own select,
  // out_fwd and out_valid, so the data path sees no wide select formed from
  // the other lanes.
  logic [LANES-1:0]   lane_take;
  logic [LANES-1:0]   lane_entry_gate;
  logic [ENTRY_W-1:0] captured_entry;
  logic               selected_valid;
  logic               selected_eor;
  logic [1:0]         selected_error;
  logic               selected_fwd;
  logic               selected_first;

  always_comb begin
    captured_entry = '0;
    selected_valid = 1'b0;
    selected_eor = 1'b0;
    selected_error = '0;
    selected_fwd = 1'b0;
    selected_first = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_entry_gate[l] = capture_select[l] & lane_out_fwd[l] & lane_out_valid[l];
      lane_take[l] = capture_select[l] & lane_out_fwd[l] & (lane_out_valid[l] | (lane_out_eor[l] & lane_out_first[l]));
      captured_entry = captured_entry | (lane_out_entry[l] & {ENTRY_W{lane_entry_gate[l]}});
      selected_valid = selected_valid | (lane_out_valid[l] & capture_select[l]);
      selected_eor = selected_eor | (lane_out_eor[l] & capture_select[l]);
      selected_error = selected_error | (lane_out_error[l] & {2{capture_select[l]}});
      selected_fwd = selected_fwd | (lane_out_fwd[l] & capture_select[l]);
      selected_first = selected_first | (lane_out_first[l] & capture_select[l]);
    end
  end

  logic forwarded;
  logic entry_present;
  logic empty_row;
  logic empty_pivot;
  logic empty_error;

  assign forwarded = selected_fwd;
  assign entry_present = forwarded & selected_valid;
  assign empty_row = forwarded & selected_eor & !selected_valid & selected_first;
  assign empty_pivot = empty_row & (selected_error == ERROR_NONE);
  assign empty_error = empty_row & (selected_error != ERROR_NONE);

  // ENTRY COUNT AND DIRECT MODE
  // The 128th entry ends the fill by itself, because an overflowed row sends
  // its token in a later cycle.
  logic [LEN_W-1:0] entry_count;
  logic [LEN_W-1:0] entry_base;
  logic             direct_held;
  logic             direct_now;
  logic             entry_final;

  assign entry_base = selected_first ? '0 : entry_count;
  assign entry_final = entry_base == LEN_W'(MAX_LEN - 1);
  assign direct_now = selected_first ? direct_ok : direct_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      direct_held <= 1'b0;
    end else if (forwarded & (selected_valid | selected_eor)) begin
      entry_count <= entry_base + LEN_W'(selected_valid);
      direct_held <= direct_now & !empty_error;
    end
  end

  // FILL PORT
  // An empty captured row without an error becomes a one-entry pivot of value
  // zero, which the reciprocal reports as a pivot error. The captured lane has
  // the port whenever it sends, and an entry read from memory waits meanwhile
  // in the read router's fill register.
  logic capture_take;

  assign capture_take = |lane_take;
  assign memory_hold = memory_valid & capture_take;

  assign fill_valid = entry_present | empty_pivot | (memory_valid & !capture_take);
  assign fill_entry = captured_entry | (memory_entry & {ENTRY_W{!capture_take}});
  assign fill_last = capture_take ? (selected_eor | entry_final) : memory_last;
  assign fill_empty = empty_error;
  assign fill_buffer = capture_take ? capture_buffer : memory_buffer;
  assign fill_direct = (entry_present | empty_pivot) & direct_now;

  // CAPTURE EVENTS
  assign capture_direct_start = forwarded & selected_first & direct_ok & !empty_error;
  assign capture_end = forwarded & selected_eor;
  assign capture_end_empty_error = empty_error;

  // PROTOCOL CHECKS
  for (genvar l = 0; l < LANES; l++) begin : g_check
    forward_owner: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      lane_out_fwd[l] & (lane_out_valid[l] | lane_out_eor[l]) |-> capture_select[l])
      else $error("fill_mux: forwarded output from lane %0d without a capture", l);
  end

  separate_fills: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    memory_valid & (|capture_select) |-> memory_buffer != capture_buffer)
    else $error("fill_mux: memory fill into the buffer of the capture");

endmodule
