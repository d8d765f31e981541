// Slot contexts of both bank pairs, lane commands, captures, multipliers and the pair swap.
module lane_context
  import engine_pkg::*;
#(
  localparam int STORED_W = LEN_W - 1             // stored entries of a row, length - 1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // COMMAND PORT
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [TAG_W-1:0] cmd_tag,
  input  logic [1:0] cmd_count,
  input  logic [SLOT_W-1:0] cmd_slot,
  input  logic [ROW_W-1:0] cmd_row,
  input  logic [LEN_W-1:0] cmd_len,
  input  logic [INDEX_W-1:0] cmd_index,
  output logic [TAG_W-1:0] out_tag,
  output logic out_capture_valid,
  output logic out_capture_ok,

  // RECIPROCAL PORT
  input  logic pivot_recip_valid,
  input  logic [VALUE_W-1:0] pivot_recip,
  input  logic pivot_error,

  // LOAD EVENTS
  output logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] fill_stored,
  input  logic target_lead_valid,
  input  logic [SLOT_W-1:0] target_lead_slot,
  input  logic [ENTRY_W-1:0] target_lead_entry,
  input  logic target_loaded_valid,
  input  logic [SLOT_W-1:0] target_loaded_slot,
  input  logic pivot_lead_valid,
  input  logic [COL_W-1:0] pivot_lead_column,
  input  logic pivot_done_valid,
  input  logic [STORED_W-1:0] pivot_stored,

  // PLANNING VIEW
  output logic fill_pair,
  output logic source_pair,
  output logic [1:0] source_count,
  output logic [TARGETS_PER_LANE-1:0] source_planned,
  output logic [TARGETS_PER_LANE-1:0] source_captured,
  output logic [TARGETS_PER_LANE-1:0] source_held,
  output logic [TARGETS_PER_LANE-1:0][ROW_W-1:0] source_row,
  output logic [TARGETS_PER_LANE-1:0][INDEX_W-1:0] source_index,
  output logic [TARGETS_PER_LANE-1:0][VALUE_W-1:0] source_multiplier,
  output logic [TARGETS_PER_LANE-1:0][1:0] source_error,
  output logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] source_target_stored,
  output logic [TARGETS_PER_LANE-1:0] source_target_any,
  output logic [TARGETS_PER_LANE-1:0] source_target_one,
  output logic [STORED_W-1:0] source_pivot_stored,
  output logic source_pivot_any,
  output logic source_pivot_one,
  input  logic plan_take,
  input  logic [SLOT_W-1:0] plan_slot,
  input  logic read_fetch_idle,

  // CAPTURE
  output logic capture_valid,
  output logic [ROW_W-1:0] capture_row,
  output logic [TARGETS_PER_LANE-1:0] capture_slot_hit,
  input  logic capture_plan_hit,

  // HOLD
  output logic hold_valid,
  output logic [TARGETS_PER_LANE-1:0] hold_slot_hit,
  output logic [1:0] hold_bound,                  // the HOLD binds the rows of this pair
  output logic release_valid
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

  localparam int SLOTS = TARGETS_PER_LANE;
  localparam int MULTIPLY_LATENCY = 3;

  // COMMAND PORT REGISTER
  logic command_valid;
  logic command_hold;                             // HOLD decoded at the port, for the merge step
  logic [1:0] command_op;
  logic [TAG_W-1:0] command_tag;
  logic [1:0] command_count;
  logic [SLOT_W-1:0] command_slot;
  logic [ROW_W-1:0] command_row;
  logic [LEN_W-1:0] command_length;
  logic [INDEX_W-1:0] command_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_hold <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_hold <= cmd_valid && cmd_op == CMD_HOLD;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_op;
    command_tag <= cmd_tag;
    command_count <= cmd_count;
    command_slot <= cmd_slot;
    command_row <= cmd_row;
    command_length <= cmd_len;
    command_index <= cmd_index;
  end

  logic header_command;
  logic target_command;
  logic capture_command;
  logic hold_command;
  logic release_command;
  logic [STORED_W-1:0] command_stored;

  assign header_command = command_valid && command_op == CMD_HEADER;
  assign target_command = command_valid && command_op == CMD_TARGET;
  assign capture_command = command_valid && command_op == CMD_CAPTURE;
  assign hold_command = command_hold && !command_count[0];
  assign release_command = command_hold && command_count[0];
  assign command_stored = STORED_W'(command_length - 1'b1);

  // RECIPROCAL PORT REGISTER
  logic recip_port_valid;
  logic [VALUE_W-1:0] recip_port_value;
  logic recip_port_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_port_valid <= 1'b0;
    end else begin
      recip_port_valid <= pivot_recip_valid;
    end
  end

  logic recip_clk;

  clock_gate u_recip_gate (
    .clk       (clk),
    .enable    (pivot_recip_valid),
    .test_mode (test_mode),
    .gated_clk (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_port_value <= pivot_recip;
    recip_port_error <= pivot_error;
  end

  // PAIR CONTEXTS
  logic [1:0] header_seen;
  logic [1:0][TAG_W-1:0] pair_tag;
  logic [1:0][1:0] pair_count;
  logic [1:0] pivot_done;
  logic [1:0][COL_W-1:0] pivot_column;
  logic [1:0][STORED_W-1:0] pivot_count;          // stored pivot entries, length - 1
  logic [1:0] pivot_any;
  logic [1:0] pivot_one;
  logic [1:0] recip_valid;
  logic [1:0][VALUE_W-1:0] recip_value;
  logic [1:0] recip_error;

  // SLOT CONTEXTS
  logic [1:0][SLOTS-1:0] target_valid;
  logic [1:0][SLOTS-1:0][ROW_W-1:0] target_row;
  logic [1:0][SLOTS-1:0][STORED_W-1:0] target_count;  // stored target entries, length - 1
  logic [1:0][SLOTS-1:0] target_any;
  logic [1:0][SLOTS-1:0] target_one;
  logic [1:0][SLOTS-1:0][INDEX_W-1:0] target_index;
  logic [1:0][SLOTS-1:0] lead_loaded;
  logic [1:0][SLOTS-1:0][ENTRY_W-1:0] lead_entry;
  logic [1:0][SLOTS-1:0] row_loaded;
  logic [1:0][SLOTS-1:0] captured;
  logic [1:0][SLOTS-1:0] held;
  logic [1:0][SLOTS-1:0] bound;                  // held for the next descriptor's pivot, until its CAPTURE
  logic [1:0][SLOTS-1:0] planned;
  logic [1:0][SLOTS-1:0] multiplier_issued;
  logic [1:0][SLOTS-1:0] multiplier_done;
  logic [1:0][SLOTS-1:0][VALUE_W-1:0] multiplier;
  logic [1:0][SLOTS-1:0][1:0] pass_error;

  logic read_pair;

  assign read_pair = !fill_pair;

  // CAPTURE SEARCH
  // A row is unstarted until it is planned, and from then on its plan record
  // answers for it.
  logic [SLOTS-1:0] fill_hit;
  logic [SLOTS-1:0] read_hit;
  logic capture_hit;

  logic [1:0][SLOTS-1:0] pair_match;
  logic [1:0][SLOTS-1:0] pair_hit;
  logic [1:0][SLOTS-1:0] pair_hold;
  logic [1:0][SLOTS-1:0] pair_release;

  // CAPTURE and HOLD share the row compare. A row known to have a lead or
  // pivot error is not held, because it ends with no entries and its pivot is
  // read from memory anyway. The error is known once the row's lead and the
  // pair's reciprocal are in.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic known_error;
        known_error = lead_loaded[p][s] && recip_valid[p] && pass_error[p][s] != ERROR_NONE;
        pair_match[p][s] = target_valid[p][s] && !planned[p][s] && target_row[p][s] == command_row;
        pair_hit[p][s] = capture_command && pair_match[p][s];
        pair_hold[p][s] = hold_command && pair_match[p][s] && !captured[p][s] && !known_error;
        pair_release[p][s] = release_command && pair_match[p][s];
      end
    end
  end

  // BOUND HOLDS
  // A HOLD carries the tag of the descriptor before its own. A row of that
  // descriptor stays held until the CAPTURE comes, however late, because
  // its pivot is bound to the forwarding limit. The row's TARGET command can
  // follow the HOLD, so the newest HOLD is kept and a matching TARGET arrives
  // held. A RELEASE (a HOLD with count bit 0 set) ends the holds of a row
  // whose descriptor was rejected and so sends no CAPTURE.
  logic pending_valid;
  logic [ROW_W-1:0] pending_row;
  logic [TAG_W-1:0] pending_tag;
  logic target_bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (hold_command) begin
      pending_valid <= 1'b1;
    end else if (release_command) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_command) begin
      pending_row <= command_row;
      pending_tag <= command_tag;
    end
  end

  assign target_bound = target_command && pending_valid && command_row == pending_row
                        && command_tag == pending_tag;

  assign fill_hit = pair_hit[fill_pair];
  assign read_hit = pair_hit[read_pair];

  assign capture_hit = (|fill_hit) || (|read_hit) || capture_plan_hit;
  assign capture_valid = capture_command;
  assign capture_row = command_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_capture_valid <= 1'b0;
      out_capture_ok <= 1'b0;
    end else begin
      out_capture_valid <= capture_command;
      out_capture_ok <= capture_command && capture_hit;
    end
  end

  // HOLD AGE
  // Each held row counts its own HOLD_CYCLES from the HOLD that held it, and a
  // later HOLD of a row already held does not restart its count. A single
  // timer shared by every held row would let repeated HOLDs whose CAPTURE never
  // comes keep an older hold for as long as they arrive.
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  logic [1:0][SLOTS-1:0][HOLD_W-1:0] hold_age;

  assign hold_valid = hold_command;
  assign hold_bound = {pair_tag[1] == command_tag, pair_tag[0] == command_tag};
  assign release_valid = release_command;
  assign hold_slot_hit = source_pair == fill_pair ? pair_hold[fill_pair] : pair_hold[read_pair];

  // MULTIPLIER ISSUE
  logic [SLOTS-1:0] issue_ready;
  logic issue;
  logic [SLOT_W-1:0] issue_slot;
  logic multiply_valid;
  logic [SLOT_W-1:0] multiply_slot;
  logic [VALUE_W-1:0] multiply_lead;
  logic [VALUE_W-1:0] multiply_recip;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_ready[s] = target_valid[fill_pair][s] && lead_loaded[fill_pair][s]
                       && !multiplier_issued[fill_pair][s] && recip_valid[fill_pair];
    end
    issue_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (issue_ready[s]) begin
        issue_slot = SLOT_W'(s);
      end
    end
  end

  assign issue = |issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      multiply_slot <= issue_slot;
      multiply_lead <= lead_entry[fill_pair][issue_slot][VALUE_W-1:0];
      multiply_recip <= recip_value[fill_pair];
    end
  end

  logic product_valid;
  logic [VALUE_W-1:0] product;
  logic [MULTIPLY_LATENCY-1:0] product_pending;
  logic [MULTIPLY_LATENCY-1:0][SLOT_W-1:0] product_slot;

  fp_multiply u_multiply (
    .clk       (clk),
    .in_valid  (multiply_valid),
    .a         (multiply_lead),
    .b         (multiply_recip),
    .out_valid (product_valid),
    .product   (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pending <= '0;
    end else begin
      product_pending <= {product_pending[MULTIPLY_LATENCY-2:0], multiply_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= {product_slot[MULTIPLY_LATENCY-2:0], multiply_slot};
  end

  multiplier_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    product_valid == product_pending[MULTIPLY_LATENCY-1])
    else $error("lane_context: multiplier result not MULTIPLY_LATENCY cycles after its operands");

  // PASS ERRORS
  // Registered every cycle from registered context, so they settle one cycle
  // after their inputs. fill_ready below is registered for the same reason.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (recip_error[p]) begin
          pass_error[p][s] <= ERROR_PIVOT;
        end else if (lead_entry[p][s][ENTRY_W-1:VALUE_W] != pivot_column[p]) begin
          pass_error[p][s] <= ERROR_LEAD;
        end else begin
          pass_error[p][s] <= ERROR_NONE;
        end
      end
    end
  end

  // PAIR SWAP
  // Once every pass of the read pair is planned and the fill pair is complete,
  // the planner takes the fill pair's passes, whose reads may start before the
  // swap because nothing writes a complete fill pair. A captured row waits for
  // the swap instead, because the lanes' alignment then decides whether it goes
  // first. The swap follows the last read of the read pair.
  logic [SLOTS-1:0] fill_target_ready;
  logic [SLOTS-1:0] fill_captured_waiting;
  logic [SLOTS-1:0] read_target_planned;
  logic fill_complete;
  logic fill_ready;
  logic read_planned_all;
  logic plan_ahead;                               // the planner takes the fill pair
  logic swap;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fill_target_ready[s] = 2'(s) >= pair_count[fill_pair]
                             || (target_valid[fill_pair][s] && row_loaded[fill_pair][s]
                                 && multiplier_done[fill_pair][s]);
      fill_captured_waiting[s] = target_valid[fill_pair][s] && captured[fill_pair][s]
                                 && !planned[fill_pair][s];
      read_target_planned[s] = 2'(s) >= pair_count[read_pair] || planned[read_pair][s];
    end
  end

  assign fill_complete = header_seen[fill_pair] && pivot_done[fill_pair] && recip_valid[fill_pair]
                         && &fill_target_ready;
  assign read_planned_all = &read_target_planned;
  assign swap = fill_ready && read_planned_all && read_fetch_idle;
  assign plan_ahead = fill_ready && read_planned_all && !(|fill_captured_waiting) && !swap;

  // The planning source is registered, so a capture that arrives while the fill
  // pair is the source holds the planner back only from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pair <= 1'b0;
      fill_ready <= 1'b0;
      source_pair <= 1'b1;
      out_tag <= '1;
    end else begin
      fill_ready <= fill_complete && !swap;
      source_pair <= plan_ahead ? fill_pair ^ swap : !(fill_pair ^ swap);
      if (swap) begin
        fill_pair <= !fill_pair;
        out_tag <= pair_tag[fill_pair];
      end
    end
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= '0;
      pair_count <= '0;
      pivot_done <= '0;
      recip_valid <= '0;
      target_valid <= '0;
      lead_loaded <= '0;
      row_loaded <= '0;
      captured <= '0;
      held <= '0;
      bound <= '0;
      hold_age <= '0;
      planned <= '0;
      multiplier_issued <= '0;
      multiplier_done <= '0;
    end else begin
      // fill pair
      if (header_command) begin
        header_seen[fill_pair] <= 1'b1;
        pair_count[fill_pair] <= command_count;
      end
      if (target_command) begin
        target_valid[fill_pair][command_slot] <= 1'b1;
      end
      if (target_lead_valid) begin
        lead_loaded[fill_pair][target_lead_slot] <= 1'b1;
      end
      if (target_loaded_valid) begin
        row_loaded[fill_pair][target_loaded_slot] <= 1'b1;
      end
      if (pivot_done_valid) begin
        pivot_done[fill_pair] <= 1'b1;
      end
      if (recip_port_valid) begin
        recip_valid[fill_pair] <= 1'b1;
      end
      if (issue) begin
        multiplier_issued[fill_pair][issue_slot] <= 1'b1;
      end
      if (product_pending[MULTIPLY_LATENCY-1]) begin
        multiplier_done[fill_pair][product_slot[MULTIPLY_LATENCY-1]] <= 1'b1;
      end

      // captures in either pair
      for (int s = 0; s < SLOTS; s++) begin
        if (fill_hit[s]) begin
          captured[fill_pair][s] <= 1'b1;
        end
        if (read_hit[s]) begin
          captured[read_pair][s] <= 1'b1;
        end
      end

      // holds in either pair, ended by a capture of the row, a release or,
      // unless bound, by its age
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (pair_hold[p][s] && !held[p][s]) begin
            held[p][s] <= 1'b1;
            bound[p][s] <= hold_bound[p];
            hold_age[p][s] <= HOLD_W'(HOLD_CYCLES);
          end else if (held[p][s]) begin
            if (pair_hit[p][s] || pair_release[p][s] || (!bound[p][s] && hold_age[p][s] == HOLD_W'(1))) begin
              held[p][s] <= 1'b0;
              bound[p][s] <= 1'b0;
            end else if (pair_hold[p][s] && hold_bound[p]) begin
              bound[p][s] <= 1'b1;
            end
            hold_age[p][s] <= hold_age[p][s] - 1'b1;
          end
        end
      end

      if (target_bound) begin
        held[fill_pair][command_slot] <= 1'b1;
        bound[fill_pair][command_slot] <= 1'b1;
      end

      // planning
      if (plan_take) begin
        planned[source_pair][plan_slot] <= 1'b1;
      end

      // The read pair becomes the next fill pair and starts empty.
      if (swap) begin
        header_seen[read_pair] <= 1'b0;
        pair_count[read_pair] <= '0;
        pivot_done[read_pair] <= 1'b0;
        recip_valid[read_pair] <= 1'b0;
        target_valid[read_pair] <= '0;
        lead_loaded[read_pair] <= '0;
        row_loaded[read_pair] <= '0;
        captured[read_pair] <= '0;
        held[read_pair] <= '0;
        bound[read_pair] <= '0;
        planned[read_pair] <= '0;
        multiplier_issued[read_pair] <= '0;
        multiplier_done[read_pair] <= '0;
      end
    end
  end

  // CONTEXT VALUES
  // They have no reset, because the flags above say when they hold. Each group
  // loads once per descriptor, behind its own clock gate.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic fill_here;
    logic [TAG_W-1:0] tag;
    logic [COL_W-1:0] column;
    logic [STORED_W-1:0] count;
    logic any;
    logic one;
    logic [VALUE_W-1:0] recip;
    logic error;
    logic column_clk;
    logic value_clk;

    assign fill_here = fill_pair == 1'(p);

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (fill_here && pivot_lead_valid),
      .test_mode (test_mode),
      .gated_clk (column_clk)
    );

    clock_gate u_recip_gate (
      .clk       (clk),
      .enable    (fill_here && recip_port_valid),
      .test_mode (test_mode),
      .gated_clk (value_clk)
    );

    always_ff @(posedge clk) begin
      if (fill_here && header_command) begin
        tag <= command_tag;
      end
      if (fill_here && pivot_done_valid) begin
        count <= pivot_stored;
        any <= pivot_stored != '0;
        one <= pivot_stored == STORED_W'(1);
      end
    end

    always_ff @(posedge column_clk) begin
      column <= pivot_lead_column;
    end

    always_ff @(posedge value_clk) begin
      recip <= recip_port_value;
      error <= recip_port_error;
    end

    assign pair_tag[p] = tag;
    assign pivot_column[p] = column;
    assign pivot_count[p] = count;
    assign pivot_any[p] = any;
    assign pivot_one[p] = one;
    assign recip_value[p] = recip;
    assign recip_error[p] = error;

    for (genvar t = 0; t < SLOTS; t++) begin : g_slot
      logic [ROW_W-1:0] row;
      logic [STORED_W-1:0] stored;
      logic stored_any;
      logic stored_one;
      logic [INDEX_W-1:0] index;
      logic [ENTRY_W-1:0] lead;
      logic [VALUE_W-1:0] value;
      logic target_clk;
      logic lead_clk;
      logic multiplier_clk;

      clock_gate u_target_gate (
        .clk       (clk),
        .enable    (fill_here && target_command && command_slot == SLOT_W'(t)),
        .test_mode (test_mode),
        .gated_clk (target_clk)
      );

      clock_gate u_lead_gate (
        .clk       (clk),
        .enable    (fill_here && target_lead_valid && target_lead_slot == SLOT_W'(t)),
        .test_mode (test_mode),
        .gated_clk (lead_clk)
      );

      clock_gate u_multiplier_gate (
        .clk       (clk),
        .enable    (fill_here && product_pending[MULTIPLY_LATENCY-1]
                    && product_slot[MULTIPLY_LATENCY-1] == SLOT_W'(t)),
        .test_mode (test_mode),
        .gated_clk (multiplier_clk)
      );

      always_ff @(posedge target_clk) begin
        row <= command_row;
        stored <= command_stored;
        stored_any <= command_stored != '0;
        stored_one <= command_stored == STORED_W'(1);
        index <= command_index;
      end

      always_ff @(posedge lead_clk) begin
        lead <= target_lead_entry;
      end

      always_ff @(posedge multiplier_clk) begin
        value <= product;
      end

      assign target_row[p][t] = row;
      assign target_count[p][t] = stored;
      assign target_any[p][t] = stored_any;
      assign target_one[p][t] = stored_one;
      assign target_index[p][t] = index;
      assign lead_entry[p][t] = lead;
      assign multiplier[p][t] = value;
    end
  end

  // VIEWS
  // A beat may reach its port register as its TARGET command takes effect, so
  // the stored count bypasses the slot context.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (target_command && command_slot == SLOT_W'(s)) begin
        fill_stored[s] = command_stored;
      end else begin
        fill_stored[s] = target_count[fill_pair][s];
      end
    end
  end

  assign source_count = pair_count[source_pair];
  assign source_planned = planned[source_pair];
  assign source_captured = captured[source_pair];
  assign source_held = held[source_pair];
  assign source_row = target_row[source_pair];
  assign source_index = target_index[source_pair];
  assign source_multiplier = multiplier[source_pair];
  assign source_error = pass_error[source_pair];
  assign source_target_stored = target_count[source_pair];
  assign source_target_any = target_any[source_pair];
  assign source_target_one = target_one[source_pair];
  assign source_pivot_stored = pivot_count[source_pair];
  assign source_pivot_any = pivot_any[source_pair];
  assign source_pivot_one = pivot_one[source_pair];
  assign capture_slot_hit = source_pair == fill_pair ? fill_hit : read_hit;

endmodule
