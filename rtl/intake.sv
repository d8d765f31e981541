// Descriptor intake with packet framing, rejection checks and the descriptor buffer.
module intake
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // descriptor port
  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [63:0]        desc_data,
  input  logic               desc_last,

  input  logic               enable,
  input  logic [21:0]        row_base,
  input  logic               hold_busy,

  // header word at the port, for the lanes' holds
  output logic               header_valid,
  output logic [ROW_W-1:0]   header_row,

  // descriptor buffer
  output logic               held,
  output logic [ROW_W-1:0]   pivot_row,
  output logic [LEN_W-1:0]   pivot_len,
  output logic [3:0]         target_count,
  output logic [21:0]        base,
  input  logic [3:0]         target_select,
  output logic [ROW_W-1:0]   target_row,
  output logic [LEN_W-1:0]   target_len,
  input  logic               take,
  output logic [MAX_TARGETS-1:0][LEN_W-1:0] target_lens,

  // rejection event
  output logic               reject_valid,
  output logic [ROW_W-1:0]   reject_row,

  output logic               busy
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

  localparam int COUNT_LIMIT = MAX_TARGETS + 1;

  // STARTUP
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // PORT
  logic accept;
  logic packet_open;
  logic header_accept;

  assign accept = desc_valid & desc_ready;
  assign header_accept = accept & !packet_open;

  // The header's pivot row leaves from the port, ahead of the word register,
  // for dispatch's HOLD register, so that a lane's hold can act three cycles
  // after the header is taken.
  assign header_valid = header_accept;
  assign header_row = desc_data[ROW_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= !desc_last;
    end
  end

  // ROW_BASE is sampled with the header word.
  always_ff @(posedge clk) begin
    if (header_accept) begin
      base <= row_base;
    end
  end

  // WORD REGISTER
  logic             word_valid;
  logic             word_header;
  logic             word_last;
  logic [ROW_W-1:0] word_row;
  logic [LEN_W-1:0] word_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_header <= !packet_open;
      word_last <= desc_last;
      word_row <= desc_data[ROW_W-1:0];
      word_len <= desc_data[ROW_W +: LEN_W];
    end
  end

  // CHECKS
  logic [3:0]             count;
  logic                   bad;
  logic [ROW_W-1:0]       rows [MAX_TARGETS];
  logic [LEN_W-1:0]       lens [MAX_TARGETS];
  logic [MAX_TARGETS-1:0] row_match;
  logic                   length_bad;
  logic                   duplicate;
  logic                   header_word;
  logic                   target_word;
  logic                   finish;
  logic [3:0]             count_next;
  logic                   bad_next;
  logic                   reject_final;

  assign header_word = word_valid & word_header;
  assign target_word = word_valid & !word_header;
  assign finish = word_valid & word_last;
  assign length_bad = (word_len == '0) | (word_len > LEN_W'(MAX_LEN));

  for (genvar j = 0; j < MAX_TARGETS; j++) begin : g_match
    assign row_match[j] = (4'(j) < count) & (rows[j] == word_row);
  end

  assign duplicate = (word_row == pivot_row) | (|row_match);

  always_comb begin
    if (word_header) begin
      count_next = '0;
      bad_next = length_bad;
    end else begin
      count_next = (count == 4'(COUNT_LIMIT)) ? count : count + 1'b1;
      bad_next = bad | length_bad | duplicate | (count >= 4'(MAX_TARGETS));
    end
  end

  assign reject_final = bad_next | (count_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      bad <= 1'b0;
    end else if (word_valid) begin
      count <= count_next;
      bad <= bad_next;
    end
  end

  // PIVOT WORD
  always_ff @(posedge clk) begin
    if (header_word) begin
      pivot_row <= word_row;
      pivot_len <= word_len;
    end
  end

  // TARGET WORDS
  for (genvar j = 0; j < MAX_TARGETS; j++) begin : g_target
    logic             slot_clk;
    logic [ROW_W-1:0] slot_row;
    logic [LEN_W-1:0] slot_len;

    // target slot gate
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (target_word & (count == 4'(j))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= word_row;
      slot_len <= word_len;
    end

    assign rows[j] = slot_row;
    assign lens[j] = slot_len;
    assign target_lens[j] = slot_len;
  end

  always_comb begin
    target_row = '0;
    target_len = '0;
    for (int j = 0; j < MAX_TARGETS; j++) begin
      target_row = target_row | (rows[j] & {ROW_W{target_select == 4'(j)}});
      target_len = target_len | (lens[j] & {LEN_W{target_select == 4'(j)}});
    end
  end

  // DESCRIPTOR BUFFER
  logic held_next;

  assign held_next = (held & !take) | (finish & !reject_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      target_count <= count_next;
    end
  end

  // REJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
    end else begin
      reject_valid <= finish & reject_final;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      reject_row <= word_header ? word_row : pivot_row;
    end
  end

  // READY
  // desc_ready drops with the last word and stays low while that word is
  // checked and while the buffer waits for dispatch. A header needs ENABLE,
  // and the rest of a packet is taken without it. It also drops for the two
  // cycles after each header, so that a packet's last word comes at least
  // three cycles after its header and the lanes' holds, which leave dispatch a
  // cycle after the header, can act before a one-target descriptor's row
  // starts. A header also waits for a rejection and for dispatch's HOLDs to
  // leave, so that each one reaches the lanes.
  logic packet_open_next;
  logic header_taken;                             // a header was taken at the last edge

  assign packet_open_next = accept ? !desc_last : packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
    end else begin
      header_taken <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= started & !held_next & !(accept & desc_last) & !header_accept & !header_taken & !finish
                    & (packet_open_next | (enable & !reject_valid & !hold_busy));
    end
  end

  assign busy = packet_open | word_valid | held;

  // PROTOCOL CHECKS
  take_when_held: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    take |-> held)
    else $error("intake: descriptor taken from an empty buffer");

endmodule
