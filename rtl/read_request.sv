// Row read requests in chunks of at most two beats, rotated over the lanes and the pivot.
module read_request
  import engine_pkg::*;
#(
  localparam int BEAT_COUNT_W = 5,
  localparam int REQUESTERS = LANES + 1,
  localparam int PENDING = 2 * TARGETS_PER_LANE,
  localparam int PENDING_W = $clog2(PENDING + 1)
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // targets to read, one per reservation, in slot order per lane
  input  logic                          push,
  input  logic [1:0]                    push_lane,
  input  logic [LOCAL_W-1:0]            push_local,
  input  logic [LEN_W-1:0]              push_len,
  input  logic [SLOT_W-1:0]             push_slot,
  input  logic [TAG_W-1:0]              push_tag,
  input  logic                          push_open,              // reservation of push_tag in progress

  // oldest pivot that may still be read from memory
  input  logic                          open_valid,
  input  logic [TAG_W-1:0]              open_tag,

  // row regions of the current targets
  output logic [LANES-1:0][LOCAL_W-1:0] reader_local,
  input  logic [LANES-1:0][21:0]        reader_region,

  // pivot read
  input  logic                          pivot_valid,
  input  logic [21:0]                   pivot_region,
  input  logic [LEN_W-1:0]              pivot_len,
  input  logic                          pivot_buffer,
  output logic                          pivot_accept,
  output logic                          pivot_busy,
  input  logic                          pivot_beat_done,
  input  logic                          pivot_hold,

  // request port
  output logic                          row_rreq_valid,
  input  logic                          row_rreq_ready,
  output logic [31:0]                   row_rreq_addr,
  output logic [1:0]                    row_rreq_beats,

  // chunk descriptions for the read router, in request order
  input  logic                          chunk_space,
  output logic                          chunk_push,
  output logic [2:0]                    chunk_dest,
  output logic                          chunk_two,
  output logic [SLOT_W-1:0]             chunk_slot,
  output logic [LOCAL_W-1:0]            chunk_local,
  output logic                          chunk_row_last,
  output logic [2:0]                    chunk_last_entries,
  output logic                          chunk_buffer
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

  // REQUESTER STATE
  // Each requester keeps its row's region, the next beat and the entries not
  // yet requested. Counting entries down avoids dividing lengths by five.
  logic [REQUESTERS-1:0]                   current_valid;
  logic [REQUESTERS-1:0][21:0]             current_region;
  logic [REQUESTERS-1:0][BEAT_COUNT_W-1:0] current_beat;
  logic [REQUESTERS-1:0][LEN_W-1:0]        current_left;
  logic [REQUESTERS-1:0]                   current_two;      // more than one beat left
  logic [REQUESTERS-1:0]                   current_last;     // the next chunk ends the row
  logic [LANES-1:0][SLOT_W-1:0]            current_slot;
  logic [LANES-1:0][LOCAL_W-1:0]           current_local;
  logic [LANES-1:0][TAG_W-1:0]             current_tag;
  logic [LANES-1:0]                        oldest_valid;
  logic [LANES-1:0][TAG_W-1:0]             oldest_tag;
  logic                                    pivot_row_buffer;

  // LANE QUEUES
  // A lane holds the reads of at most two descriptors here, because a third
  // is reserved only after every lane has loaded the first.
  logic [LANES-1:0][PENDING_W-1:0]            queue_count;
  logic [LANES-1:0][PENDING-1:0][TAG_W-1:0]   queue_tag;
  logic [LANES-1:0][PENDING-1:0][LOCAL_W-1:0] queue_local;
  logic [LANES-1:0][PENDING-1:0][LEN_W-1:0]   queue_len;
  logic [LANES-1:0][PENDING-1:0][SLOT_W-1:0]  queue_slot;

  // CHUNK SELECTION
  logic [REQUESTERS-1:0][REQUESTERS-1:0] precedes; // requester k goes before requester j
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] pick_onehot;
  logic [2:0]            pick;
  logic                  pick_valid;
  logic                  load;
  logic                  take;
  logic [21:0]           pick_region;
  logic [BEAT_COUNT_W-1:0] pick_beat;
  logic [LEN_W-1:0]      pick_left;
  logic                  pick_two;
  logic                  pick_row_last;

  // PIVOT PACING
  // The fill port takes one pivot entry per cycle, a beat every five cycles,
  // and a pivot beat that finds the router's two pivot beat buffers full
  // stops the whole read stream. A pivot chunk therefore follows at least
  // eight lane beats, or, when no lane has a read to make, goes with at most
  // two pivot beats still undelivered. It also waits while a captured row is
  // about to take the fill port.
  localparam int PIVOT_SPACING = 8;
  localparam int PIVOT_AHEAD = 2;

  logic [3:0] lane_beats_since;
  logic [5:0] pivot_outstanding;                  // pivot beats requested and not yet unpacked
  logic       pivot_taken;
  logic       pivot_paced;

  assign pivot_taken = take & (pick == 3'(LANES));
  assign pivot_paced = (lane_beats_since >= 4'(PIVOT_SPACING))
                     | (!(|current_valid[LANES-1:0]) & (pivot_outstanding <= 6'(PIVOT_AHEAD)));
  assign eligible = {current_valid[LANES] & pivot_paced & !pivot_hold, current_valid[LANES-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_beats_since <= 4'(PIVOT_SPACING);
      pivot_outstanding <= '0;
    end else begin
      if (pivot_taken) begin
        lane_beats_since <= '0;
      end else if (take & (lane_beats_since < 4'(PIVOT_SPACING))) begin
        lane_beats_since <= lane_beats_since + (pick_two ? 4'd2 : 4'd1);
      end
      pivot_outstanding <= pivot_outstanding + (pivot_taken ? (pick_two ? 6'd2 : 6'd1) : 6'd0)
                         - 6'(pivot_beat_done);
    end
  end

  // Round robin kept as an order matrix, so that the pick is an AND-OR of
  // the eligible requesters and never waits for a rotated priority search.
  always_comb begin
    pick = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      logic blocked;
      blocked = 1'b0;
      for (int k = 0; k < REQUESTERS; k++) begin
        if (k != r) begin
          blocked = blocked | (eligible[k] & precedes[k][r]);
        end
      end
      pick_onehot[r] = eligible[r] & !blocked;
      pick = pick | (pick_onehot[r] ? 3'(r) : 3'd0);
    end
    pick_valid = |eligible;
  end

  always_comb begin
    pick_region = '0;
    pick_beat = '0;
    pick_left = '0;
    pick_two = 1'b0;
    pick_row_last = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      pick_region = pick_region | (current_region[r] & {22{pick_onehot[r]}});
      pick_beat = pick_beat | (current_beat[r] & {BEAT_COUNT_W{pick_onehot[r]}});
      pick_two = pick_two | (current_two[r] & pick_onehot[r]);
      pick_row_last = pick_row_last | (current_last[r] & pick_onehot[r]);
      pick_left = pick_left | (current_left[r] & {LEN_W{pick_onehot[r]}});
    end
  end


  // A new chunk is taken while the skid register is empty, so that
  // row_rreq_ready reaches only the request registers.
  logic space;

  assign load = space;
  assign take = load & pick_valid & chunk_space;

  // After a pick the order starts again at the requester after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < REQUESTERS; k++) begin
        for (int j = 0; j < REQUESTERS; j++) begin
          precedes[k][j] <= k < j;
        end
      end
    end else if (take) begin
      for (int k = 0; k < REQUESTERS; k++) begin
        for (int j = 0; j < REQUESTERS; j++) begin
          logic follows;
          follows = 1'b0;
          for (int r = 0; r < REQUESTERS; r++) begin
            follows = follows | (pick_onehot[r] & ((k + REQUESTERS - r - 1) % REQUESTERS < (j + REQUESTERS - r - 1) % REQUESTERS));
          end
          precedes[k][j] <= follows;
        end
      end
    end
  end

  // REQUEST AND SKID REGISTERS
  logic        output_load;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [26:0] skid_address;
  logic [1:0]  skid_beats;
  logic [26:0] request_address;
  logic [1:0]  pick_beats;

  assign pick_beats = pick_two ? 2'd2 : 2'd1;
  assign output_load = !row_rreq_valid | row_rreq_ready;
  assign skid_load = take & !output_load;
  assign skid_valid_next = (skid_valid & !output_load) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_rreq_valid <= 1'b0;
      skid_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      if (output_load) begin
        row_rreq_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      space <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_address <= {pick_region, pick_beat};
      skid_beats <= pick_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & skid_valid) begin
      request_address <= skid_address;
    end else if (output_load & take) begin
      request_address <= {pick_region, pick_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_rreq_beats <= '0;
    end else if (output_load & skid_valid) begin
      row_rreq_beats <= skid_beats;
    end else if (output_load & take) begin
      row_rreq_beats <= pick_beats;
    end
  end

  assign row_rreq_addr = {request_address, 5'b0};

  assign chunk_push = take;
  assign chunk_dest = pick;
  assign chunk_two = pick_two;
  assign chunk_slot = (pick < 3'(LANES)) ? current_slot[pick[1:0]] : '0;
  assign chunk_local = (pick < 3'(LANES)) ? current_local[pick[1:0]] : '0;
  assign chunk_row_last = pick_row_last;
  assign chunk_last_entries = 3'(pick_two ? pick_left - LEN_W'(ENTRIES_PER_BEAT) : pick_left);
  assign chunk_buffer = pivot_row_buffer;

  // REQUESTER UPDATE
  logic [REQUESTERS-1:0] start;
  logic [REQUESTERS-1:0] finish;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic taken;

    assign taken = take & pick_onehot[r];
    assign finish[r] = taken & current_last[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid[r] <= 1'b0;
      end else if (start[r]) begin
        current_valid[r] <= 1'b1;
      end else if (finish[r]) begin
        current_valid[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start[r]) begin
        current_beat[r] <= '0;
      end else if (taken) begin
        current_beat[r] <= current_beat[r] + (current_two[r] ? BEAT_COUNT_W'(2) : BEAT_COUNT_W'(1));
      end
    end

    // The remaining length and its flags are formed from this requester's
    // own registers, beside the pick.
    logic [LEN_W-1:0] start_left;
    logic [LEN_W-1:0] next_left;
    logic [LEN_W-1:0] new_left;

    assign start_left = (r < LANES) ? queue_len[r % LANES][0] : pivot_len;
    assign next_left = current_left[r] - (current_two[r] ? LEN_W'(2 * ENTRIES_PER_BEAT) : LEN_W'(ENTRIES_PER_BEAT));
    assign new_left = start[r] ? start_left : next_left;

    always_ff @(posedge clk) begin
      if (start[r] | taken) begin
        current_left[r] <= new_left;
        current_two[r] <= new_left > LEN_W'(ENTRIES_PER_BEAT);
        current_last[r] <= new_left <= LEN_W'(2 * ENTRIES_PER_BEAT);
      end
    end
  end

  // LANE TARGETS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PENDING_W-1:0] count_after_pop;
    logic                 push_here;
    logic                 allowed;
    logic                 start_clk;
    logic [SLOT_W-1:0]    target_slot;
    logic [LOCAL_W-1:0]   target_local;
    logic [TAG_W-1:0]     target_tag;

    // A target read of descriptor d waits for every read of an earlier
    // descriptor and for the pivots of the earlier descriptors to be read or
    // captured. Its beats wait at the head of the read stream until the lane
    // has swapped to d - 1, and nothing that this swap needs may queue behind
    // them. A captured pivot can still fall back to a read until its row ends.
    logic             earlier_pending;
    logic [TAG_W-1:0] open_gap;

    always_comb begin
      earlier_pending = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        logic [TAG_W-1:0] gap;
        gap = queue_tag[l][0] - oldest_tag[m];
        if ((m != l) & oldest_valid[m] & (gap != '0) & !gap[TAG_W-1]) begin
          earlier_pending = 1'b1;
        end
      end
    end

    assign open_gap = open_tag - queue_tag[l][0];
    assign oldest_valid[l] = current_valid[l] | (queue_count[l] != '0);
    assign oldest_tag[l] = current_valid[l] ? current_tag[l] : queue_tag[l][0];
    assign allowed = !earlier_pending & (!open_valid | !open_gap[TAG_W-1])
                   & !(push_open & (queue_tag[l][0] == push_tag));
    assign push_here = push & (push_lane == 2'(l));
    assign start[l] = (queue_count[l] != '0) & allowed & (!current_valid[l] | finish[l]);
    assign count_after_pop = queue_count[l] - PENDING_W'(start[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
      end else begin
        queue_count[l] <= count_after_pop + PENDING_W'(push_here);
      end
    end

    // A push lands behind the entries that remain after this cycle's shift.
    // That place is written in every cycle of an open reservation on this
    // lane, so that the write does not wait for the push, which comes late in
    // the cycle from the lanes' out_tag through dispatch's grant. The place
    // lies behind the queue's entries and is read only once the push counts
    // it, and the push's own cycle writes it last.
    logic push_open_here;

    assign push_open_here = push_open & (push_lane == 2'(l));

    for (genvar q = 0; q < PENDING; q++) begin : g_queue
      logic write_here;
      logic shift_here;

      assign write_here = push_open_here & (count_after_pop == PENDING_W'(q));
      assign shift_here = start[l] & (q < PENDING - 1);

      always_ff @(posedge clk) begin
        if (write_here) begin
          queue_tag[l][q] <= push_tag;
          queue_local[l][q] <= push_local;
          queue_len[l][q] <= push_len;
          queue_slot[l][q] <= push_slot;
        end else if (shift_here) begin
          queue_tag[l][q] <= queue_tag[l][(q < PENDING - 1) ? q + 1 : q];
          queue_local[l][q] <= queue_local[l][(q < PENDING - 1) ? q + 1 : q];
          queue_len[l][q] <= queue_len[l][(q < PENDING - 1) ? q + 1 : q];
          queue_slot[l][q] <= queue_slot[l][(q < PENDING - 1) ? q + 1 : q];
        end
      end
    end

    // target start gate
    clock_gate u_start_gate (
      .clk       (clk),
      .enable    (start[l]),
      .test_mode (test_mode),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk) begin
      target_slot <= queue_slot[l][0];
      target_local <= queue_local[l][0];
      target_tag <= queue_tag[l][0];
    end

    // The region of the target being read is read from the index table of
    // dispatch in every cycle. Its first chunk goes out at least two cycles
    // after its reservation, when the table already holds it.
    assign reader_local[l] = target_local;
    assign current_region[l] = reader_region[l];
    assign current_slot[l] = target_slot;
    assign current_local[l] = target_local;
    assign current_tag[l] = target_tag;

    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      push_here |-> count_after_pop != PENDING_W'(PENDING))
      else $error("read_request: lane read queue overflow");
  end

  // PIVOT
  logic        pivot_clk;
  logic [21:0] pivot_row_region;

  assign start[LANES] = pivot_valid & !current_valid[LANES];
  assign pivot_accept = start[LANES];

  // pivot read gate
  clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (start[LANES]),
    .test_mode (test_mode),
    .gated_clk (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_row_region <= pivot_region;
    pivot_row_buffer <= pivot_buffer;
  end

  assign current_region[LANES] = pivot_row_region;
  assign pivot_busy = current_valid[LANES];

endmodule
