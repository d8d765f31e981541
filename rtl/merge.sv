// Pass planning, prefetch from the row store and the compare-and-advance step.
module merge
  import engine_pkg::*;
#(
  localparam int STORED_W = LEN_W - 1,            // stored entries of a row, length - 1
  localparam int BANKS = 4
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // PORTS
  input  logic cmd_credit,
  input  logic cmd_aligned,

  // PLANNING VIEW OF THE CONTEXT
  input  logic fill_pair,
  input  logic source_pair,
  input  logic [1:0] source_count,
  input  logic [TARGETS_PER_LANE-1:0] source_planned,
  input  logic [TARGETS_PER_LANE-1:0] source_captured,
  input  logic [TARGETS_PER_LANE-1:0] source_held,
  input  logic [TARGETS_PER_LANE-1:0][ROW_W-1:0] source_row,
  input  logic [TARGETS_PER_LANE-1:0][INDEX_W-1:0] source_index,
  input  logic [TARGETS_PER_LANE-1:0][VALUE_W-1:0] source_multiplier,
  input  logic [TARGETS_PER_LANE-1:0][1:0] source_error,
  input  logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] source_target_stored,
  input  logic [TARGETS_PER_LANE-1:0] source_target_any,
  input  logic [TARGETS_PER_LANE-1:0] source_target_one,
  input  logic [STORED_W-1:0] source_pivot_stored,
  input  logic source_pivot_any,
  input  logic source_pivot_one,
  output logic plan_take,
  output logic [SLOT_W-1:0] plan_slot,
  output logic read_fetch_idle,

  // CAPTURE
  input  logic capture_valid,
  input  logic [ROW_W-1:0] capture_row,
  input  logic [TARGETS_PER_LANE-1:0] capture_slot_hit,
  output logic capture_plan_hit,

  // HOLD
  input  logic hold_valid,
  input  logic [TARGETS_PER_LANE-1:0] hold_slot_hit,
  input  logic [1:0] hold_bound,
  input  logic release_valid,

  // ROW STORE
  output logic [BANKS-1:0] read_valid,
  output logic [BANKS-1:0][7:0] read_address,
  input  logic [BANKS-1:0][ENTRY_W-1:0] read_entry,

  // COMPARE REGISTER
  output logic step_entry,
  output logic step_token,
  output logic step_passthrough,
  output logic [COL_W-1:0] step_column,
  output logic [VALUE_W-1:0] step_addend,
  output logic [VALUE_W-1:0] step_multiplier,
  output logic [VALUE_W-1:0] step_multiplicand,
  output logic [LEN_W-1:0] step_length,
  output logic [1:0] step_error,
  output logic [ROW_W-1:0] step_row,
  output logic [INDEX_W-1:0] step_index,
  output logic step_forward,
  output logic step_first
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
  localparam int QUEUE_DEPTH = 6;                 // landed and in-flight entries per queue
  localparam int TOTAL_W = 3;
  localparam int TARGET = 0;
  localparam int PIVOT = 1;

  // Counts and flags of an error pass are zero, so it has no entries to fetch.
  typedef struct packed {
    logic pair;
    logic [SLOT_W-1:0] slot;
    logic [1:0] error;
    logic [STORED_W-1:0] target_count;
    logic [STORED_W-1:0] pivot_count;
    logic target_any;
    logic target_one;
    logic pivot_any;
    logic pivot_one;
    logic [VALUE_W-1:0] multiplier;
    logic [ROW_W-1:0] row;
    logic [INDEX_W-1:0] index;
    logic forward;
    logic held;
  } pass_record_t;

  // PORT REGISTERS
  logic credit_return;
  logic aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      aligned <= 1'b0;
    end else begin
      credit_return <= cmd_credit;
      aligned <= cmd_aligned;
    end
  end

  // PLAN RECORDS
  // Two record slots in a ring: the head is the pass at the compare step and the
  // other slot the next one. Retiring a pass flips the head pointer, so the
  // compare step never moves a record. The next pass is chosen only when a fetch
  // stream nears the end of the current one, so a capture that arrives before
  // then still goes first.
  logic [1:0] record_valid;
  pass_record_t [1:0] record;
  logic head;
  logic tail;
  logic [1:0] record_hit;
  logic [1:0] record_hold;
  logic [1:0] record_release;
  logic pass_done;                                // the compare step retires the head
  logic started;                                  // the head has made its first step
  logic [1:0] stream_free;                        // a stream nears the end of the head
  pass_record_t current;                          // the head record
  logic current_valid;
  logic following_valid;

  assign current = record[head];
  assign current_valid = record_valid[head];
  assign following_valid = record_valid[!head];
  assign tail = current_valid ? !head : head;
  assign capture_plan_hit = |record_hit;

  // A HOLD carries its row on the capture row, and only an unstarted pass
  // that is not yet captured and has no error takes it.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic unstarted;
      unstarted = record_valid[k] && record[k].row == capture_row && !(1'(k) == head && started);
      record_hit[k] = capture_valid && unstarted;
      record_hold[k] = hold_valid && unstarted && !record[k].forward && record[k].error == ERROR_NONE;
      record_release[k] = release_valid && unstarted;
    end
  end

  // PLANNER
  logic [SLOTS-1:0] unplanned;
  logic [SLOTS-1:0] captured_first;
  logic plan_need;
  logic plan_clean;
  pass_record_t new_record;

  // A captured row is not planned before the lanes are aligned, so that its
  // first output finds every lane ready for a direct broadcast. For two cycles
  // after a swap the aligned level still describes the previous descriptor,
  // because it returns through the top and the port register. The planner
  // waits out those cycles when a captured row is pending, so that it goes
  // first when this lane was the last to swap.
  logic [1:0] pair_history;
  logic settled;
  logic captured_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_history <= '0;
    end else begin
      pair_history <= {pair_history[0], fill_pair};
    end
  end

  assign settled = fill_pair == pair_history[0] && pair_history[0] == pair_history[1];

  always_comb begin
    captured_pending = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      captured_pending = captured_pending || (2'(s) < source_count && !source_planned[s] && source_captured[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      unplanned[s] = 2'(s) < source_count && !source_planned[s] && (settled || !captured_pending)
                     && (aligned || !source_captured[s]) && !source_held[s];
      captured_first[s] = unplanned[s] && source_captured[s];
    end
    plan_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (unplanned[s]) begin
        plan_slot = SLOT_W'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (captured_first[s]) begin
        plan_slot = SLOT_W'(s);
      end
    end
  end

  // Cycles in which a hold keeps this merge from its next step, for the
  // testbench's count of stalls. No logic reads it.
  logic hold_stall;

  assign hold_stall = current_valid ? current.held || (hold_valid && !started) : |(source_held & ~source_planned);

  assign plan_need = !current_valid || (!following_valid && |stream_free);
  assign plan_take = plan_need && |unplanned;
  assign plan_clean = source_error[plan_slot] == ERROR_NONE;

  always_comb begin
    new_record.pair = source_pair;
    new_record.slot = plan_slot;
    new_record.error = source_error[plan_slot];
    new_record.target_count = plan_clean ? source_target_stored[plan_slot] : '0;
    new_record.pivot_count = plan_clean ? source_pivot_stored : '0;
    new_record.target_any = plan_clean && source_target_any[plan_slot];
    new_record.target_one = plan_clean && source_target_one[plan_slot];
    new_record.pivot_any = plan_clean && source_pivot_any;
    new_record.pivot_one = plan_clean && source_pivot_one;
    new_record.multiplier = source_multiplier[plan_slot];
    new_record.row = source_row[plan_slot];
    new_record.index = source_index[plan_slot];
    new_record.forward = source_captured[plan_slot] || capture_slot_hit[plan_slot];
    new_record.held = hold_slot_hit[plan_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      head <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (plan_take && tail == 1'(k)) begin
          record_valid[k] <= 1'b1;
        end else if (pass_done && head == 1'(k)) begin
          record_valid[k] <= 1'b0;
        end
      end
      if (pass_done) begin
        head <= !head;
      end
    end
  end

  // A planned pass counts its own hold age, as a slot does in the context,
  // and a bound hold waits for its CAPTURE or a RELEASE.
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  for (genvar k = 0; k < 2; k++) begin : g_record
    pass_record_t slot_record;
    logic [HOLD_W-1:0] hold_age;
    logic bound;

    always_ff @(posedge clk) begin
      if (plan_take && tail == 1'(k)) begin
        slot_record <= new_record;
        hold_age <= HOLD_W'(HOLD_CYCLES);
        bound <= hold_slot_hit[plan_slot] && hold_bound[source_pair];
      end else begin
        if (record_hit[k]) begin
          slot_record.forward <= 1'b1;
        end
        if (record_hold[k] && !slot_record.held) begin
          slot_record.held <= 1'b1;
          hold_age <= HOLD_W'(HOLD_CYCLES);
          bound <= hold_bound[slot_record.pair];
        end else if (slot_record.held) begin
          if (record_hit[k] || record_release[k] || (!bound && hold_age == HOLD_W'(1))) begin
            slot_record.held <= 1'b0;
            bound <= 1'b0;
          end else if (record_hold[k] && hold_bound[slot_record.pair]) begin
            bound <= 1'b1;
          end
          hold_age <= hold_age - 1'b1;
        end
      end
    end

    assign record[k] = slot_record;
  end

  // The counts of the pass that follows the head, for the compare step.
  logic load_new;
  pass_record_t next_record;

  assign load_new = pass_done || !current_valid;
  assign next_record = following_valid ? record[!head] : new_record;

  // FETCH STREAMS
  // Each stream walks the stored entries of its rows in order, one record at a
  // time, and its effective position moves to the next record as soon as its own
  // is fetched. The pivot slot is stored one position up, so a pass starts its
  // target and pivot reads on different banks. The flags of how many entries are
  // left to request are registered, so the bank requests start from flags.
  logic read_pair;
  logic [1:0] fetch_record;                       // record slot of each stream
  logic [1:0][STORED_W-1:0] fetch_index;
  logic [1:0] fetch_done;                         // nothing left to request in the record
  logic [1:0] fetch_last;                         // one entry left to request
  logic [1:0][TOTAL_W-1:0] total;                 // landed plus in-flight entries
  logic [1:0] move_next;
  logic [1:0] effective_record;
  logic [1:0] effective_pair;
  logic [1:0][STORED_W-1:0] effective_index;
  logic [1:0][STORED_W-1:0] following_index;
  logic [1:0][STORED_W-1:0] position;             // bank position of the first read
  logic [1:0][STORED_W-1:0] following_position;
  logic [1:0][1:0] effective_slot;
  logic [1:0][3:0] left_is;                       // bit k: k entries left before the grants
  logic [1:0] want_first;
  logic [1:0] want_second;
  logic [1:0] request_first;
  logic [1:0] request_second;
  logic [1:0][1:0] first_bank;
  logic [1:0][1:0] second_bank;

  function automatic logic [STORED_W-1:0] record_count(input pass_record_t pass, input int stream);
    return stream == TARGET ? pass.target_count : pass.pivot_count;
  endfunction

  function automatic logic record_any(input pass_record_t pass, input int stream);
    return stream == TARGET ? pass.target_any : pass.pivot_any;
  endfunction

  function automatic logic record_one(input pass_record_t pass, input int stream);
    return stream == TARGET ? pass.target_one : pass.pivot_one;
  endfunction

  assign read_pair = !fill_pair;

  // A stream leaves its record for the other slot once it has fetched it, if
  // the other slot holds the next pass, which is when its own record is the head
  // or has retired.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [STORED_W-1:0] other_count;
      logic [STORED_W-1:0] own_count;

      other_count = record_count(record[!fetch_record[x]], x);
      own_count = record_count(record[fetch_record[x]], x);
      move_next[x] = fetch_done[x] && record_valid[!fetch_record[x]]
                     && (fetch_record[x] == head || !record_valid[fetch_record[x]]);
      effective_record[x] = move_next[x] ? !fetch_record[x] : fetch_record[x];
      effective_index[x] = move_next[x] ? '0 : fetch_index[x];
      effective_pair[x] = record[effective_record[x]].pair;
      following_index[x] = effective_index[x] + 1'b1;
      position[x] = x == TARGET ? effective_index[x] : following_index[x];
      following_position[x] = position[x] + 1'b1;
      effective_slot[x] = x == TARGET ? record[effective_record[x]].slot + 2'd1 : 2'd0;
      if (move_next[x]) begin
        want_first[x] = record_any(record[!fetch_record[x]], x);
        want_second[x] = want_first[x] && !record_one(record[!fetch_record[x]], x);
        for (int k = 0; k < 4; k++) begin
          left_is[x][k] = other_count == STORED_W'(k);
        end
      end else begin
        want_first[x] = !fetch_done[x];
        want_second[x] = !fetch_done[x] && !fetch_last[x];
        for (int k = 0; k < 4; k++) begin
          left_is[x][k] = fetch_index[x] + STORED_W'(k) == own_count;
        end
      end
      request_first[x] = want_first[x] && total[x] < TOTAL_W'(QUEUE_DEPTH);
      request_second[x] = want_second[x] && total[x] < TOTAL_W'(QUEUE_DEPTH - 1);
      first_bank[x] = {effective_pair[x], position[x][0]};
      second_bank[x] = {effective_pair[x], !position[x][0]};
    end
  end

  // A stream nears the end of the head when at most two of its entries are left
  // to request.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      stream_free[x] = fetch_record[x] == head && current_valid
                       && (fetch_done[x] || fetch_last[x] || left_is[x][2]);
    end
  end

  assign read_fetch_idle = !(want_first[TARGET] && effective_pair[TARGET] == read_pair)
                           && !(want_first[PIVOT] && effective_pair[PIVOT] == read_pair);

  // BANK ARBITRATION
  // A queue's first request beats the other queue's second one. When both first
  // requests want one bank, the queue with fewer entries wins.
  logic conflict;
  logic target_wins;
  logic [1:0] grant_first;
  logic [1:0] grant_second;

  assign conflict = request_first[TARGET] && request_first[PIVOT]
                    && first_bank[TARGET] == first_bank[PIVOT];
  assign target_wins = total[TARGET] <= total[PIVOT];

  assign grant_first[TARGET] = request_first[TARGET] && (!conflict || target_wins);
  assign grant_first[PIVOT] = request_first[PIVOT] && (!conflict || !target_wins);
  assign grant_second[TARGET] = grant_first[TARGET] && request_second[TARGET]
                                && !(grant_first[PIVOT] && first_bank[PIVOT] == second_bank[TARGET]);
  assign grant_second[PIVOT] = grant_first[PIVOT] && request_second[PIVOT]
                               && !(grant_first[TARGET] && first_bank[TARGET] == second_bank[PIVOT]);

  // READ REQUESTS AND IN-FLIGHT TAGS
  logic [BANKS-1:0] request_queue;
  logic [BANKS-1:0] request_order;                // 0 for a queue's first read of the cycle
  logic [1:0][BANKS-1:0] tag_valid;               // [stage][bank]
  logic [1:0][BANKS-1:0] tag_queue;
  logic [1:0][BANKS-1:0] tag_order;

  always_comb begin
    read_valid = '0;
    read_address = '0;
    request_queue = '0;
    request_order = '0;
    for (int x = 0; x < 2; x++) begin
      if (grant_first[x]) begin
        read_valid[first_bank[x]] = 1'b1;
        read_address[first_bank[x]] = {effective_slot[x], position[x][STORED_W-1:1]};
        request_queue[first_bank[x]] = 1'(x);
        request_order[first_bank[x]] = 1'b0;
      end
      if (grant_second[x]) begin
        read_valid[second_bank[x]] = 1'b1;
        read_address[second_bank[x]] = {effective_slot[x], following_position[x][STORED_W-1:1]};
        request_queue[second_bank[x]] = 1'(x);
        request_order[second_bank[x]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_queue <= {tag_queue[0], request_queue};
    tag_order <= {tag_order[0], request_order};
  end

  // PREFETCH QUEUES
  // Entries land in order at the tail. The head is always position 0, so the
  // compare step reads it straight from a register.
  logic [1:0][QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue_entry;
  logic [1:0][QUEUE_DEPTH-1:0] queue_valid;       // thermometer code
  logic [1:0] pop;
  logic [1:0][BANKS-1:0] land;
  logic [1:0] land_any;
  logic [1:0][1:0] land_count;
  logic [1:0][ENTRY_W-1:0] land_first;
  logic [1:0][ENTRY_W-1:0] land_second;
  logic [1:0][1:0][COL_W-1:0] next_column;      // [queue][pop] column of the next head
  logic [1:0] queue_clk;

  for (genvar x = 0; x < 2; x++) begin : g_queue
    logic [QUEUE_DEPTH:0][ENTRY_W-1:0] stay;      // position i without a pop
    logic [QUEUE_DEPTH-1:0] grown;
    logic [QUEUE_DEPTH+1:0] valid_extended;       // bit i + 1 is position i, bit 0 is always set
    logic [QUEUE_DEPTH:0][ENTRY_W-1:0] entry_extended;
    logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entry;

    assign valid_extended = {1'b0, queue_valid[x], 1'b1};
    assign entry_extended = {{ENTRY_W{1'b0}}, queue_entry[x]};

    always_comb begin
      land_first[x] = '0;
      land_second[x] = '0;
      for (int b = 0; b < BANKS; b++) begin
        land[x][b] = tag_valid[1][b] && tag_queue[1][b] == 1'(x);
        if (land[x][b] && !tag_order[1][b]) begin
          land_first[x] = land_first[x] | read_entry[b];
        end
        if (land[x][b] && tag_order[1][b]) begin
          land_second[x] = land_second[x] | read_entry[b];
        end
      end
      land_count[x] = 2'(land[x][0]) + 2'(land[x][1]) + 2'(land[x][2]) + 2'(land[x][3]);

      for (int i = 0; i <= QUEUE_DEPTH; i++) begin
        if (valid_extended[i + 1]) begin
          stay[i] = entry_extended[i];
        end else if (valid_extended[i]) begin
          stay[i] = land_first[x];
        end else begin
          stay[i] = land_second[x];
        end
      end

      case (land_count[x])
        2'd1: grown = {queue_valid[x][QUEUE_DEPTH-2:0], 1'b1};
        2'd2: grown = {queue_valid[x][QUEUE_DEPTH-3:0], 2'b11};
        default: grown = queue_valid[x];
      endcase
    end

    assign land_any[x] = |land[x];
    assign next_column[x][0] = stay[0][ENTRY_W-1:VALUE_W];
    assign next_column[x][1] = stay[1][ENTRY_W-1:VALUE_W];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_valid[x][0] || land_any[x]),
      .test_mode (test_mode),
      .gated_clk (queue_clk[x])
    );

    always_ff @(posedge queue_clk[x]) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry[i] <= pop[x] ? stay[i+1] : stay[i];
      end
    end

    assign queue_entry[x] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[x] <= '0;
        total[x] <= '0;
      end else begin
        queue_valid[x] <= pop[x] ? grown >> 1 : grown;
        total[x] <= total[x] + TOTAL_W'(grant_first[x]) + TOTAL_W'(grant_second[x])
                    - TOTAL_W'(pop[x]);
      end
    end

    queue_room: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      !(queue_valid[x][QUEUE_DEPTH-1] && land_any[x] && !pop[x]))
      else $error("merge: entry lands in a full prefetch queue");

    queue_total: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      total[x] <= TOTAL_W'(QUEUE_DEPTH))
      else $error("merge: more entries requested than the prefetch queue holds");
  end

  // LOOKAHEAD COMPARE
  // The column compare of the heads is done a cycle early for each of the four
  // ways the queues can pop, and the pops pick one, so the loop below starts
  // from registered compare flags.
  logic [1:0][1:0] next_less;                     // [target pop][pivot pop]
  logic [1:0][1:0] next_equal;
  logic less;
  logic equal;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int v = 0; v < 2; v++) begin
        next_less[t][v] = next_column[TARGET][t] < next_column[PIVOT][v];
        next_equal[t][v] = next_column[TARGET][t] == next_column[PIVOT][v];
      end
    end
  end

  always_ff @(posedge clk) begin
    less <= next_less[pop[TARGET]][pop[PIVOT]];
    equal <= next_equal[pop[TARGET]][pop[PIVOT]];
  end

  // COMPARE AND ADVANCE
  // The loop runs from the registered compare flags, remaining counts and credit
  // flag through the pops to the counts and the head pointer.
  logic [STORED_W-1:0] remaining_target;
  logic [STORED_W-1:0] remaining_pivot;
  logic has_target;
  logic has_pivot;
  logic one_target;
  logic one_pivot;
  logic [LEN_W-1:0] emitted;                      // entries of the head already decided
  logic drain;                                    // overflowed pass discards its entries
  logic [4:0] credits;
  logic credit_ok;

  logic [COL_W-1:0] target_column;
  logic [COL_W-1:0] pivot_column;
  logic take_target;
  logic take_pivot;
  logic normal;
  logic empty;
  logic overflow;
  logic token_only;
  logic heads_ready;
  logic step;
  logic entry_step;
  logic end_target;
  logic end_pivot;
  logic last_entry;

  assign target_column = queue_entry[TARGET][0][ENTRY_W-1:VALUE_W];
  assign pivot_column = queue_entry[PIVOT][0][ENTRY_W-1:VALUE_W];
  assign take_target = has_target && (!has_pivot || less || equal);
  assign take_pivot = has_pivot && (!has_target || !less);

  assign normal = current.error == ERROR_NONE;
  assign empty = !has_target && !has_pivot;
  assign overflow = normal && emitted[LEN_W-1] && !empty;
  assign token_only = !normal || empty || overflow;
  assign heads_ready = (!has_target || queue_valid[TARGET][0]) && (!has_pivot || queue_valid[PIVOT][0]);

  // A pass does not start in the cycle in which a HOLD is at the port
  // register, because its row is compared only then. The held flag takes over
  // from the next cycle.
  assign step = current_valid && !current.held && !(hold_valid && !started) && !drain && credit_ok
                && (token_only || heads_ready);
  assign entry_step = step && !token_only;
  assign pop[TARGET] = (entry_step && take_target) || (drain && has_target && queue_valid[TARGET][0]);
  assign pop[PIVOT] = (entry_step && take_pivot) || (drain && has_pivot && queue_valid[PIVOT][0]);
  assign end_target = !has_target || (one_target && pop[TARGET]);
  assign end_pivot = !has_pivot || (one_pivot && pop[PIVOT]);
  assign last_entry = entry_step && end_target && end_pivot;
  assign pass_done = (step && token_only && !overflow) || last_entry || (drain && end_target && end_pivot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_target <= '0;
      remaining_pivot <= '0;
      has_target <= 1'b0;
      has_pivot <= 1'b0;
      one_target <= 1'b0;
      one_pivot <= 1'b0;
      emitted <= '0;
      started <= 1'b0;
      drain <= 1'b0;
    end else if (load_new) begin
      remaining_target <= next_record.target_count;
      remaining_pivot <= next_record.pivot_count;
      has_target <= next_record.target_any;
      has_pivot <= next_record.pivot_any;
      one_target <= next_record.target_one;
      one_pivot <= next_record.pivot_one;
      emitted <= '0;
      started <= 1'b0;
      drain <= 1'b0;
    end else begin
      remaining_target <= remaining_target - STORED_W'(pop[TARGET]);
      remaining_pivot <= remaining_pivot - STORED_W'(pop[PIVOT]);
      has_target <= has_target && !(one_target && pop[TARGET]);
      has_pivot <= has_pivot && !(one_pivot && pop[PIVOT]);
      if (pop[TARGET]) begin
        one_target <= remaining_target == STORED_W'(2);
      end
      if (pop[PIVOT]) begin
        one_pivot <= remaining_pivot == STORED_W'(2);
      end
      emitted <= emitted + LEN_W'(entry_step);
      started <= started || step;
      drain <= drain || (step && overflow);
    end
  end

  // FETCH POSITION UPDATE
  // The grants only select among positions and flags prepared from registers.
  // The streams start on the slot after the head, so the first record arrives
  // in the other slot and they move onto it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_record <= '1;
      fetch_index <= '0;
      fetch_done <= '1;
      fetch_last <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        fetch_record[x] <= effective_record[x];
        if (grant_second[x]) begin
          fetch_index[x] <= effective_index[x] + STORED_W'(2);
          fetch_done[x] <= left_is[x][2] || !record_valid[effective_record[x]];
          fetch_last[x] <= left_is[x][3];
        end else if (grant_first[x]) begin
          fetch_index[x] <= following_index[x];
          fetch_done[x] <= left_is[x][1] || !record_valid[effective_record[x]];
          fetch_last[x] <= left_is[x][2];
        end else begin
          fetch_index[x] <= effective_index[x];
          fetch_done[x] <= left_is[x][0] || !record_valid[effective_record[x]];
          fetch_last[x] <= left_is[x][1];
        end
      end
    end
  end

  // OUTPUT CREDITS
  logic [4:0] credits_next;

  assign credits_next = credits - 5'(step) + 5'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(OUT_CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  // COMPARE REGISTER
  logic step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (current_valid),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_entry <= 1'b0;
      step_token <= 1'b0;
    end else begin
      step_entry <= entry_step;
      step_token <= (step && token_only) || last_entry;
    end
  end

  always_ff @(posedge step_clk) begin
    step_passthrough <= !take_pivot;
    step_column <= take_target ? target_column : pivot_column;
    step_addend <= take_target ? queue_entry[TARGET][0][VALUE_W-1:0] : '0;
    step_multiplicand <= queue_entry[PIVOT][0][VALUE_W-1:0];
    step_multiplier <= current.multiplier;
    step_length <= token_only ? emitted : emitted + 1'b1;
    step_row <= current.row;
    step_index <= current.index;
    step_forward <= current.forward || record_hit[head];
    step_first <= !started;
    if (!normal) begin
      step_error <= current.error;
    end else if (overflow) begin
      step_error <= ERROR_OVERFLOW;
    end else begin
      step_error <= ERROR_NONE;
    end
  end

  // PROTOCOL CHECKS
  for (genvar x = 0; x < 2; x++) begin : g_check
    fetched_before_done: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      !(pass_done && fetch_record[x] == head && !fetch_done[x]))
      else $error("merge: pass retires before its entries are fetched");

    fetch_flag: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      record_valid[fetch_record[x]]
      |-> fetch_done[x] == (fetch_index[x] == record_count(record[fetch_record[x]], x)))
      else $error("merge: fetch flag disagrees with the fetch position");
  end

  credit_limit: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    credits <= 5'(OUT_CREDITS))
    else $error("merge: more output credits than OUT_CREDITS");

  compare_flags: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    queue_valid[TARGET][0] && queue_valid[PIVOT][0]
    |-> less == (target_column < pivot_column) && equal == (target_column == pivot_column))
    else $error("merge: registered compare flags disagree with the queue heads");

endmodule
