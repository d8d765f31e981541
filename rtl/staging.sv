// Two pivot staging buffers with their fill pointers, claim counts and reciprocals.
module staging
  import engine_pkg::*;
#(
  localparam int ADDRESS_W = $clog2(MAX_LEN),
  localparam int CLAIM_W = $clog2(SB_ENTRIES + 2)
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // claims
  input  logic                       claim_command,
  input  logic                       claim_buffer,

  // fill
  input  logic                       fill_entry_valid,
  input  logic [ENTRY_W-1:0]         fill_entry,
  input  logic                       fill_last,
  input  logic                       fill_empty,
  input  logic                       fill_buffer,
  output logic                       fill_final,

  // reciprocal unit
  output logic                       recip_request,
  output logic [VALUE_W-1:0]         recip_operand,
  input  logic                       recip_done,
  input  logic [VALUE_W-1:0]         recip_result,
  input  logic                       recip_error,

  // broadcast
  input  logic                       read_enable,
  input  logic                       read_buffer,
  input  logic [ADDRESS_W-1:0]       read_address,
  output logic [ENTRY_W-1:0]         read_data,
  output logic [1:0][ADDRESS_W-1:0]  last_index,
  output logic [1:0]                 filling,
  output logic [1:0]                 recip_ready,
  output logic [1:0][VALUE_W-1:0]    recip_value,
  output logic [1:0]                 recip_fault,
  input  logic                       broadcast_active,
  input  logic                       broadcast_buffer,
  input  logic                       broadcast_done,

  output logic [1:0]                 buffer_free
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

  // FILL POINTERS
  // A pointer holds the next entry index while its buffer fills and the index
  // of the last entry afterwards, which is the length the broadcast reads.
  logic [1:0][ADDRESS_W-1:0] fill_pointer;
  logic [ADDRESS_W-1:0]      write_address;

  assign write_address = filling[fill_buffer] ? fill_pointer[fill_buffer] : '0;
  assign last_index = fill_pointer;

  // A row never exceeds 128 entries, so the 128th entry ends the fill even
  // without fill_last. An overflowed captured row ends with a separate token.
  assign fill_final = fill_last | (&write_address);

  for (genvar b = 0; b < 2; b++) begin : g_fill
    logic write_here;
    logic empty_here;

    assign write_here = fill_entry_valid & (fill_buffer == 1'(b));
    assign empty_here = fill_empty & (fill_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling[b] <= 1'b0;
      end else if (empty_here) begin
        filling[b] <= 1'b0;
      end else if (write_here) begin
        filling[b] <= !fill_final;
      end
    end

    always_ff @(posedge clk) begin
      if (empty_here) begin
        fill_pointer[b] <= '0;
      end else if (write_here & fill_final) begin
        fill_pointer[b] <= write_address;
      end else if (write_here) begin
        fill_pointer[b] <= write_address + 1'b1;
      end
    end
  end

  // BUFFERS
  logic [63:0] buffer_data [2];

  regfile_128x64 u_buffer0 (
    .clk           (clk),
    .read_enable   (read_enable & !read_buffer),
    .read_address  (read_address),
    .read_data     (buffer_data[0]),
    .write_enable  (fill_entry_valid & !fill_buffer),
    .write_address (write_address),
    .write_data    ({{(64 - ENTRY_W){1'b0}}, fill_entry})
  );

  regfile_128x64 u_buffer1 (
    .clk           (clk),
    .read_enable   (read_enable & read_buffer),
    .read_address  (read_address),
    .read_data     (buffer_data[1]),
    .write_enable  (fill_entry_valid & fill_buffer),
    .write_address (write_address),
    .write_data    ({{(64 - ENTRY_W){1'b0}}, fill_entry})
  );

  // The broadcast holds read_buffer for the whole broadcast, so it still
  // selects the right macro in the cycle after the read.
  assign read_data = buffer_data[read_buffer][ENTRY_W-1:0];

  // RECIPROCAL REQUESTS
  assign recip_request = fill_entry_valid & !filling[fill_buffer];
  assign recip_operand = fill_entry[VALUE_W-1:0];

  // RECIPROCAL RESULTS
  // Results return in request order and each buffer has at most one request
  // outstanding, so the oldest pending buffer names the owner of a result.
  // A result with nothing pending is dropped, because the unit has no reset
  // and can still be flushing its pipeline just after ours ends.
  logic [1:0] recip_pending;
  logic       recip_head;
  logic       result_taken;
  logic [1:0] pending_after_result;

  assign result_taken = recip_done & (|recip_pending);
  assign pending_after_result = recip_pending & ~({1'b0, result_taken} << recip_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_pending <= '0;
      recip_head <= 1'b0;
    end else if (recip_request) begin
      recip_pending <= pending_after_result | (2'b01 << fill_buffer);
      recip_head <= (pending_after_result == '0) ? fill_buffer : recip_head ^ result_taken;
    end else begin
      recip_pending <= pending_after_result;
      recip_head <= recip_head ^ result_taken;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_recip
    logic               result_here;
    logic               empty_here;
    logic               value_clk;
    logic [VALUE_W-1:0] value;

    assign result_here = result_taken & (recip_head == 1'(b));
    assign empty_here = fill_empty & (fill_buffer == 1'(b));

    // An empty fill leaves an empty pivot, which broadcasts as a pivot error.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recip_ready[b] <= 1'b0;
      end else if (result_here | empty_here) begin
        recip_ready[b] <= 1'b1;
      end else if (recip_request & (fill_buffer == 1'(b))) begin
        recip_ready[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (result_here) begin
        recip_fault[b] <= recip_error;
      end else if (empty_here) begin
        recip_fault[b] <= 1'b1;
      end
    end

    // reciprocal value gate
    clock_gate u_value_gate (
      .clk       (clk),
      .enable    (result_here),
      .test_mode (test_mode),
      .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= recip_result;
    end

    assign recip_value[b] = value;
  end

  // CLAIM COUNTS
  // A claim waits for a broadcast, and every descriptor between the two holds
  // a scoreboard entry, so the count stays below SB_ENTRIES + 2.
  logic [1:0][CLAIM_W-1:0] claim_count;

  for (genvar b = 0; b < 2; b++) begin : g_claim
    logic               claim_here;
    logic               done_here;
    logic [CLAIM_W-1:0] count_next;

    assign claim_here = claim_command & (claim_buffer == 1'(b));
    assign done_here = broadcast_done & (broadcast_buffer == 1'(b));
    assign count_next = claim_count[b] + CLAIM_W'(claim_here) - CLAIM_W'(done_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_count[b] <= '0;
      end else begin
        claim_count[b] <= count_next;
      end
    end

    // Held low in reset, so that no buffer is offered before the partition runs.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_free[b] <= 1'b0;
      end else begin
        buffer_free[b] <= (count_next == '0) & !filling[b] & !(broadcast_active & (broadcast_buffer == 1'(b)));
      end
    end

    claim_overflow: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      claim_here & !done_here |-> !(&claim_count[b]))
      else $error("staging: claim count overflow");

    broadcast_unclaimed: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      done_here & !claim_here |-> claim_count[b] != '0)
      else $error("staging: broadcast of a buffer with no claim");
  end

  // PROTOCOL CHECKS
  empty_after_entries: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    fill_empty |-> !filling[fill_buffer])
    else $error("staging: fill_empty after entries of the same fill");

endmodule
