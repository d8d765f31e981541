// One lane's result FIFO and beat assembly, with the release queue of its finished rows.
module packer_lane
  import engine_pkg::*;
#(
  localparam int DEPTH = OUT_CREDITS,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int DATA_W = ENTRIES_PER_BEAT * ENTRY_W,
  localparam int RELEASES = 2,
  localparam int ITEM_W = ENTRY_W + 4 + LOCAL_W
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // lane output
  input  logic                     out_valid,
  input  logic [ENTRY_W-1:0]       out_entry,
  input  logic                     out_eor,
  input  logic [1:0]               out_error,
  input  logic [LOCAL_W-1:0]       out_local,
  output logic                     cmd_credit,

  // region of a starting row
  output logic [LOCAL_W-1:0]       region_local,
  input  logic [21:0]              region,

  // assembled beat
  output logic                     beat_ready,
  output logic [DATA_W-1:0]        beat_data,
  output logic [ENTRIES_PER_BEAT-1:0] beat_mask,
  output logic [21:0]              beat_region,
  output logic [4:0]               beat_number,
  output logic                     beat_release,
  input  logic                     beat_grant,
  input  logic                     release_beat_accepted,

  // finished rows
  output logic                     release_valid,
  output logic [LOCAL_W-1:0]       release_local,
  output logic [1:0]               release_error,
  output logic [LEN_W-1:0]         release_length,
  input  logic                     release_pop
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

  // RESULT FIFO
  // One entry per lane output cycle, and each entry taken out returns one credit.
  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic               has_entry;
    logic               eor;
    logic [1:0]         error;
    logic [LOCAL_W-1:0] local_index;
  } item_t;

  item_t                fifo [DEPTH];
  item_t                head;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   fill;
  logic                 push;
  logic                 pop;

  assign push = out_valid | out_eor;

  // The head is read through one-hot selects, an AND-OR per bit.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (fifo[i] & {ITEM_W{read_pointer == POINTER_W'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      cmd_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      cmd_credit <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic  entry_clk;
    item_t item;

    // result entry gate
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= '{entry: out_entry, has_entry: out_valid, eor: out_eor, error: out_error, local_index: out_local};
    end

    assign fifo[i] = item;
  end

  // RELEASE QUEUE
  // A row joins the queue at its token. A row whose last beat is still on its
  // way waits for that beat to be accepted on the write port.
  logic [RELEASES-1:0]              release_used;
  logic [RELEASES-1:0]              release_wait;
  logic [RELEASES-1:0][LOCAL_W-1:0] queue_local;
  logic [RELEASES-1:0][1:0]         queue_error;
  logic [RELEASES-1:0][LEN_W-1:0]   queue_length;
  logic                             release_push;
  logic                             release_room;
  logic [LOCAL_W-1:0]               push_local;
  logic [1:0]                       push_error;
  logic [LEN_W-1:0]                 push_length;
  logic                             push_wait;

  // The room comes from the queue's own registers, without the pop of this
  // cycle, because the pop comes late from the completion arbiter.
  assign release_room = !release_used[1];
  assign release_valid = release_used[0] & !release_wait[0];
  assign release_local = queue_local[0];
  assign release_error = queue_error[0];
  assign release_length = queue_length[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_used <= '0;
      release_wait <= '0;
    end else begin
      logic [RELEASES-1:0] used;
      logic [RELEASES-1:0] waiting;
      used = release_used;
      waiting = release_wait;
      if (release_beat_accepted) begin
        if (used[0] & waiting[0]) begin
          waiting[0] = 1'b0;
        end else begin
          waiting[1] = 1'b0;
        end
      end
      if (release_pop) begin
        used = {1'b0, used[1]};
        waiting = {1'b0, waiting[1]};
      end
      if (release_push) begin
        if (used[0]) begin
          used[1] = 1'b1;
          waiting[1] = push_wait;
        end else begin
          used[0] = 1'b1;
          waiting[0] = push_wait;
        end
      end
      release_used <= used;
      release_wait <= waiting;
    end
  end

  logic second_after_pop;

  assign second_after_pop = release_pop ? release_used[1] : release_used[0];

  always_ff @(posedge clk) begin
    if (release_pop) begin
      queue_local[0] <= queue_local[1];
      queue_error[0] <= queue_error[1];
      queue_length[0] <= queue_length[1];
    end
    if (release_push) begin
      if (second_after_pop) begin
        queue_local[1] <= push_local;
        queue_error[1] <= push_error;
        queue_length[1] <= push_length;
      end else begin
        queue_local[0] <= push_local;
        queue_error[0] <= push_error;
        queue_length[0] <= push_length;
      end
    end
  end

  // BEAT ASSEMBLY
  // A complete beat moves to the output register, so that assembly goes on
  // while the beat waits for the write port.
  logic                        row_open;
  logic [LOCAL_W-1:0]          row_local;
  logic [21:0]                 row_region;
  logic [LEN_W-1:0]            count;
  logic [2:0]                  position;
  logic [4:0]                  beat;
  logic [ENTRIES_PER_BEAT-1:0] mask;
  logic                        full;
  logic                        full_release;
  logic                        transfer;
  logic [DATA_W-1:0]           assembled;

  logic                        starting;
  logic [LEN_W-1:0]            base_count;
  logic [ENTRIES_PER_BEAT-1:0] base_mask;
  logic [4:0]                  base_beat;
  logic [2:0]                  base_position;
  logic                        write;
  logic [ENTRIES_PER_BEAT-1:0] new_mask;
  logic [LEN_W-1:0]            new_count;
  logic                        beat_filled;
  logic                        closing;

  assign region_local = head.local_index;
  assign starting = !row_open;
  assign transfer = full & (!beat_ready | beat_grant);
  assign pop = (fill != '0) & (!full | transfer) & (!head.eor | release_room);

  assign base_count = starting ? '0 : count;
  assign base_mask = (full | starting) ? '0 : mask;
  assign base_beat = starting ? '0 : beat + 5'(full);
  assign base_position = starting ? '0 : position;
  assign write = head.has_entry & (base_count != LEN_W'(MAX_LEN));
  assign new_mask = base_mask | (write ? ENTRIES_PER_BEAT'(1) << base_position : '0);
  assign new_count = base_count + LEN_W'(write);
  assign beat_filled = write & (base_position == 3'(ENTRIES_PER_BEAT - 1));
  assign closing = head.eor;

  assign release_push = pop & closing;
  assign push_local = starting ? head.local_index : row_local;
  assign push_error = head.error;
  assign push_length = new_count;
  assign push_wait = new_mask != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      full <= 1'b0;
      full_release <= 1'b0;
    end else if (pop) begin
      row_open <= !closing;
      full <= (beat_filled & !closing) | (closing & (new_mask != '0));
      full_release <= closing & (new_mask != '0);
    end else if (transfer) begin
      full <= 1'b0;
      full_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (starting) begin
        row_local <= head.local_index;
        row_region <= region;
      end
      count <= new_count;
      position <= beat_filled ? '0 : base_position + 3'(write);
      beat <= base_beat;
      mask <= new_mask;
    end else if (transfer) begin
      beat <= beat + 1'b1;
      mask <= '0;
    end
  end

  for (genvar p = 0; p < ENTRIES_PER_BEAT; p++) begin : g_position
    logic               position_clk;
    logic [ENTRY_W-1:0] stored;

    // beat position gate
    clock_gate u_position_gate (
      .clk       (clk),
      .enable    (pop & write & (base_position == 3'(p))),
      .test_mode (test_mode),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      stored <= head.entry;
    end

    assign assembled[ENTRY_W * p +: ENTRY_W] = stored;
  end

  // OUTPUT BEAT
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else if (transfer) begin
      beat_ready <= 1'b1;
    end else if (beat_grant) begin
      beat_ready <= 1'b0;
    end
  end

  // output beat gate
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (transfer),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    beat_data <= assembled;
    beat_mask <= mask;
    beat_region <= row_region;
    beat_number <= beat;
    beat_release <= full_release;
  end

  // PROTOCOL CHECKS
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    push & !pop |-> fill != (POINTER_W + 1)'(DEPTH))
    else $error("packer_lane: result FIFO overflow");

  lone_token: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    pop & closing & !head.has_entry & !starting |-> (base_count == LEN_W'(MAX_LEN)) | (base_mask != '0))
    else $error("packer_lane: token after a complete beat, so the row's last beat was already sent");

  grant_when_full: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    beat_grant |-> beat_ready)
    else $error("packer_lane: grant without a beat");

endmodule
