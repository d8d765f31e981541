module merge_monitor
  import engine_pkg::*;
  import bench_pkg::*;
#(
  localparam int SLOTS = TARGETS_PER_LANE
)
(
  input logic                                clk,
  input logic                                rst_n,

  // merge step of each lane
  input logic [LANES-1:0]                    entry_step,
  input logic [LANES-1:0]                    step,
  input logic [LANES-1:0]                    token_only,
  input logic [LANES-1:0]                    current_valid,
  input logic [LANES-1:0]                    drain,
  input logic [LANES-1:0]                    credit_ok,
  input logic [LANES-1:0]                    heads_ready,
  input logic [LANES-1:0]                    started,
  input logic [LANES-1:0]                    plan_take,
  input logic [LANES-1:0]                    captured_pending,
  input logic [LANES-1:0]                    settled,
  input logic [LANES-1:0]                    aligned,
  input logic [LANES-1:0]                    step_token,
  input logic [LANES-1:0]                    hold_stall,
  input logic [LANES-1:0][INDEX_W-1:0]       step_index,

  // pair contexts of each lane
  input logic [LANES-1:0]                    fill_pair,
  input logic [LANES-1:0]                    read_planned_all,
  input logic [LANES-1:0][1:0]               header_seen,
  input logic [LANES-1:0][1:0][1:0]          pair_count,
  input logic [LANES-1:0][1:0]               pivot_done,
  input logic [LANES-1:0][1:0]               recip_valid,
  input logic [LANES-1:0][1:0][SLOTS-1:0]    target_valid,
  input logic [LANES-1:0][1:0][SLOTS-1:0]    row_loaded,
  input logic [LANES-1:0][1:0][SLOTS-1:0]    multiplier_done,
  input logic [LANES-1:0][1:0][SLOTS-1:0][INDEX_W-1:0] target_index,
  input logic [LANES-1:0][1:0][TAG_W-1:0]    pair_tag,
  input logic [LANES-1:0][TAG_W-1:0]         out_tag,
  input logic [LANES-1:0][TAG_W-1:0]         lane_tag,          // out_tag registered in the band

  // descriptor intake and dispatch
  input logic                                desc_held,
  input logic [3:0]                          resolve_state,
  input logic [TAG_W-1:0]                    resolve_tag,
  input logic [3:0]                          desc_slot_busy,
  input logic                                issue_active,

  // pivot fills and broadcast
  input logic [1:0]                          fill_pending,
  input logic [1:0]                          fill_started,
  input logic                                broadcast_head_buffer,
  input logic [TAG_W-1:0]                    broadcast_tag,
  input logic                                capture_valid,
  input logic [2:0]                          capture_phase,
  input logic                                capture_buffer,
  input logic                                memory_valid,
  input logic [1:0]                          memory_phase,
  input logic                                memory_buffer,
  input logic                                broadcast_queued,
  input logic                                broadcast_request,
  input logic                                broadcast_busy,
  input logic                                pivot_valid,
  input logic                                pivot_last,

  // read stream
  input logic                                rdata_valid,
  input logic                                rdata_ready,
  input logic [2:0]                          head_dest,
  input logic [LOCAL_W-1:0]                  head_local,
  input logic                                head_valid,
  input logic [(1 << INDEX_W)-1:0]           commanded,
  input logic [LANES-1:0][1:0]               load_credits,
  input logic [LANES:0]                      reader_busy,
  input logic [LANES-1:0][2:0]               reader_queue
);

  // CLASSES
  // Every lane cycle gets exactly one class, the first that applies in the
  // order of classify() below. To add a class, add its code before
  // UNCLASSIFIED, its name in class_name(), and its test in classify() at the
  // place where it takes precedence.
  typedef enum int {
    MERGED,
    TOKEN,
    OVERFLOW_DRAIN,
    WRITE_BACKPRESSURE,
    PIVOT_HOLD,
    PASS_START_READ,
    BANK_READ_GAP,
    PASS_SETUP,
    ALIGNED_WAIT,
    ALIGNED_SETTLE,
    DESCRIPTOR_SLOT_BUSY,
    STAGING_BUFFER_BUSY,
    NO_DESCRIPTOR,
    DESCRIPTOR_RESOLVE,
    COMMAND_PENDING,
    PIVOT_WRITE_BACK,
    PIVOT_CAPTURE_WAIT,
    PIVOT_READ,
    PIVOT_SLOWER_LANE,
    PIVOT_TAG_REGISTER,
    PIVOT_BROADCAST_BUSY,
    PIVOT_START,
    PIVOT_ENTRIES,
    PIVOT_FILL_WAIT,
    PIVOT_END,
    LOAD_NOT_REQUESTED,
    LOAD_LATENCY,
    LOAD_HELD_COMMAND,
    LOAD_HELD_CREDIT,
    LOAD_HELD_PIVOT,
    LOAD_OTHER_ROWS,
    LOAD_OWN_ROWS,
    RECIPROCAL,
    MULTIPLIER,
    ROW_SWAP,
    UNCLASSIFIED,
    CLASS_COUNT
  } cycle_class_t;

  function automatic string class_name(input int code);
    case (code)
      MERGED: return "merged entry";
      TOKEN: return "end-of-row token";
      OVERFLOW_DRAIN: return "overflow drain";
      WRITE_BACKPRESSURE: return "write back-pressure (no output credit)";
      PIVOT_HOLD: return "row held for a named pivot's capture";
      PASS_START_READ: return "pass start, first entries from the banks";
      BANK_READ_GAP: return "bank read gap inside a pass";
      PASS_SETUP: return "pass setup after planning";
      ALIGNED_WAIT: return "captured row waits for cmd_aligned";
      ALIGNED_SETTLE: return "captured row waits for cmd_aligned to settle";
      DESCRIPTOR_SLOT_BUSY: return "next descriptor: four descriptors in flight";
      STAGING_BUFFER_BUSY: return "next descriptor: no free staging buffer";
      NO_DESCRIPTOR: return "next descriptor: none at intake";
      DESCRIPTOR_RESOLVE: return "next descriptor: lookups and reservations";
      COMMAND_PENDING: return "next descriptor: TARGET command not sent";
      PIVOT_WRITE_BACK: return "pivot waits for its write-back";
      PIVOT_CAPTURE_WAIT: return "pivot capture waits for its row";
      PIVOT_READ: return "pivot read from memory";
      PIVOT_SLOWER_LANE: return "pivot broadcast waits for a slower lane";
      PIVOT_TAG_REGISTER: return "pivot broadcast waits for a registered lane tag";
      PIVOT_BROADCAST_BUSY: return "pivot broadcast waits for the previous one";
      PIVOT_START: return "pivot broadcast starting";
      PIVOT_ENTRIES: return "pivot broadcast in progress";
      PIVOT_FILL_WAIT: return "pivot broadcast waits for its fill";
      PIVOT_END: return "pivot broadcast, last entry on its way";
      LOAD_NOT_REQUESTED: return "load: reads not yet requested";
      LOAD_LATENCY: return "load: read latency";
      LOAD_HELD_COMMAND: return "load: stream held for a TARGET command";
      LOAD_HELD_CREDIT: return "load: stream held for a lane's load credit";
      LOAD_HELD_PIVOT: return "load: stream held for a pivot beat buffer";
      LOAD_OTHER_ROWS: return "load: stream busy with other lanes' rows";
      LOAD_OWN_ROWS: return "load: own beats arriving";
      RECIPROCAL: return "reciprocal not there";
      MULTIPLIER: return "multiplier not formed";
      ROW_SWAP: return "row swap";
      UNCLASSIFIED: return "unclassified";
      default: return "?";
    endcase
  endfunction

  // State codes as the enums of dispatch and pivot_control number them
  localparam logic [3:0] R_IDLE = 4'd0;
  localparam logic [3:0] R_BUFFER = 4'd1;
  localparam logic [2:0] C_REQUEST = 3'd0;
  localparam logic [2:0] C_ANSWER = 3'd1;
  localparam logic [2:0] C_ARMED = 3'd2;
  localparam logic [2:0] C_WAIT_RELEASE = 3'd3;
  localparam logic [2:0] C_FILLING = 3'd5;
  localparam logic [1:0] M_WAIT_RELEASE = 2'd0;

  // The pivot of a lane's fill pair, before and after its broadcast starts
  // Broadcasts end in tag order, each with pivot_last.
  logic [TAG_W-1:0] ended_tag;                      // next broadcast to end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_tag <= '0;
    end else if (pivot_valid && pivot_last) begin
      ended_tag <= ended_tag + 1'b1;
    end
  end

  function automatic bit broadcast_ended(input logic [TAG_W-1:0] tag);
    logic [TAG_W-1:0] distance;
    distance = ended_tag - tag;
    return distance != '0 && !distance[TAG_W-1];
  endfunction

  function automatic cycle_class_t pivot_class(input int l);
    logic [TAG_W-1:0] tag;
    logic buffer;
    logic [TAG_W-1:0] previous;
    buffer = broadcast_head_buffer;
    previous = broadcast_tag - 1'b1;
    tag = pair_tag[l][fill_pair[l]];
    if (tag != broadcast_tag) begin
      if (broadcast_ended(tag)) begin
        return PIVOT_END;
      end
      if (broadcast_busy) begin
        return pivot_valid ? PIVOT_ENTRIES : PIVOT_FILL_WAIT;
      end
      return PIVOT_START;
    end
    if (broadcast_request) begin
      return PIVOT_START;
    end
    if (fill_pending[buffer] && !fill_started[buffer]) begin
      if (capture_valid && capture_buffer == buffer) begin
        if (capture_phase == C_WAIT_RELEASE) begin
          return PIVOT_WRITE_BACK;
        end
        if (capture_phase inside {C_REQUEST, C_ANSWER, C_ARMED}) begin
          return PIVOT_CAPTURE_WAIT;
        end
        return PIVOT_READ;
      end
      if (memory_valid && memory_buffer == buffer && memory_phase == M_WAIT_RELEASE) begin
        return PIVOT_WRITE_BACK;
      end
      return PIVOT_READ;
    end
    if (broadcast_busy) begin
      return PIVOT_BROADCAST_BUSY;
    end
    for (int m = 0; m < LANES; m++) begin
      if (out_tag[m] != previous) begin
        return PIVOT_SLOWER_LANE;
      end
    end

    // The broadcast start reads the lane tags one cycle late from the band's
    // register. It sees the last lane to take the previous pivot a cycle
    // after that lane's own out_tag.
    if (broadcast_queued) begin
      for (int m = 0; m < LANES; m++) begin
        if (lane_tag[m] != previous) begin
          return PIVOT_TAG_REGISTER;
        end
      end
    end
    return UNCLASSIFIED;
  endfunction

  // Why the target rows of a lane's fill pair are not all in its row store
  function automatic cycle_class_t load_class(input int l);
    if (rdata_valid && rdata_ready) begin
      return (head_dest == 3'(l)) ? LOAD_OWN_ROWS : LOAD_OTHER_ROWS;
    end
    if (rdata_valid && head_valid) begin
      if (head_dest == 3'(LANES)) begin
        return LOAD_HELD_PIVOT;
      end
      if (!commanded[{head_dest[1:0], head_local}]) begin
        return LOAD_HELD_COMMAND;
      end
      if (load_credits[head_dest[1:0]] == '0) begin
        return LOAD_HELD_CREDIT;
      end
      return LOAD_OWN_ROWS;
    end
    if (reader_busy[l] || reader_queue[l] != '0) begin
      return LOAD_NOT_REQUESTED;
    end
    return LOAD_LATENCY;
  endfunction

  function automatic cycle_class_t classify(input int l);
    logic fill;
    logic [SLOTS-1:0] slots_used;
    fill = fill_pair[l];
    for (int s = 0; s < SLOTS; s++) begin
      slots_used[s] = 2'(s) < pair_count[l][fill];
    end

    // pass at the compare step
    if (entry_step[l]) begin
      return MERGED;
    end
    if (current_valid[l]) begin
      if (drain[l]) begin
        return OVERFLOW_DRAIN;
      end
      if (!credit_ok[l]) begin
        return WRITE_BACKPRESSURE;
      end
      if (step[l] && token_only[l]) begin
        return TOKEN;
      end
      if (hold_stall[l]) begin
        return PIVOT_HOLD;
      end
      if (!heads_ready[l]) begin
        return started[l] ? BANK_READ_GAP : PASS_START_READ;
      end
      return UNCLASSIFIED;
    end

    // no pass: the read pair still has one to plan
    if (plan_take[l]) begin
      return PASS_SETUP;
    end
    if (captured_pending[l] && !settled[l]) begin
      return ALIGNED_SETTLE;
    end
    if (captured_pending[l] && !aligned[l]) begin
      return ALIGNED_WAIT;
    end
    if (hold_stall[l]) begin
      return PIVOT_HOLD;
    end
    if (!read_planned_all[l]) begin
      return UNCLASSIFIED;
    end

    // no pass: the fill pair is not complete
    if (!header_seen[l][fill]) begin
      if (desc_held && resolve_state == R_IDLE && desc_slot_busy[resolve_tag[1:0]]) begin
        return DESCRIPTOR_SLOT_BUSY;
      end
      if (resolve_state == R_BUFFER) begin
        return STAGING_BUFFER_BUSY;
      end
      if (!desc_held && resolve_state == R_IDLE && !issue_active) begin
        return NO_DESCRIPTOR;
      end
      return DESCRIPTOR_RESOLVE;
    end
    if ((target_valid[l][fill] & slots_used) != slots_used) begin
      return COMMAND_PENDING;
    end
    if (!pivot_done[l][fill]) begin
      return pivot_class(l);
    end
    if ((row_loaded[l][fill] & slots_used) != slots_used) begin
      return load_class(l);
    end
    if (!recip_valid[l][fill]) begin
      return RECIPROCAL;
    end
    if ((multiplier_done[l][fill] & slots_used) != slots_used) begin
      return MULTIPLIER;
    end
    return ROW_SWAP;
  endfunction

  // RESIDENT TARGETS
  // A target is resident from the cycle its row is in the row store until its
  // pass has decided its end-of-row token.
  logic [LANES-1:0][1:0][SLOTS-1:0] merged_flag;
  logic [LANES-1:0][1:0][SLOTS-1:0] resident;
  logic condition;                          // one descriptor has two resident targets in every lane

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (!rst_n || !target_valid[l][p][s]) begin
            merged_flag[l][p][s] <= 1'b0;
          end else if (step_token[l] && step_index[l] == target_index[l][p][s]) begin
            merged_flag[l][p][s] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    int tag_count;
    bit tag_holds;
    resident = target_valid & row_loaded & ~merged_flag;
    condition = 1'b0;
    for (int p = 0; p < 2; p++) begin
      tag_holds = header_seen[0][p];
      for (int l = 0; l < LANES; l++) begin
        tag_count = 0;
        for (int q = 0; q < 2; q++) begin
          if (header_seen[l][q] && pair_tag[l][q] == pair_tag[0][p]) begin
            for (int s = 0; s < SLOTS; s++) begin
              tag_count += int'(resident[l][q][s]);
            end
          end
        end
        tag_holds = tag_holds && tag_count >= 2;
      end
      condition = condition || tag_holds;
    end
  end

  // RECORD
  // One class per lane and cycle, kept for the whole run, because the rate
  // window of the memory model is known only at the end. Bit 7 of an entry is
  // the condition of the specification's rate in that cycle.
  bit enabled;
  longint unsigned first_cycle;
  byte unsigned history [$];
  int unclassified;

  initial begin
    enabled = $test$plusargs("merge_monitor");
    first_cycle = 0;
    unclassified = 0;
  end

  always_ff @(posedge clk) begin
    if (enabled && rst_n) begin
      if (history.size() == 0) begin
        first_cycle = cycle;
      end
      for (int l = 0; l < LANES; l++) begin
        cycle_class_t code;
        code = classify(l);
        history.push_back(byte'(code) | (condition ? 8'h80 : 8'h00));
        if (code == UNCLASSIFIED) begin
          unclassified++;
          if (unclassified <= 3) begin
            fail($sformatf("merge_monitor: lane %0d has a cycle without a merged entry that fits no class", l));
          end
        end
      end
    end
  end

  // REPORT
  // The window is the one of merge_rate, from the cycle after the 10% point to
  // the 90% point.
  final begin
    longint unsigned low;
    longint unsigned high;
    longint unsigned counts [CLASS_COUNT][LANES];
    longint unsigned total [CLASS_COUNT];
    longint unsigned held [CLASS_COUNT];
    longint unsigned lane_cycles;
    longint unsigned held_cycles;
    if (enabled) begin
      low = row_update_engine_tb.u_memory.rate_low_cycle;
      high = row_update_engine_tb.u_memory.rate_high_cycle;
      if (!row_update_engine_tb.u_memory.rate_low_seen || !row_update_engine_tb.u_memory.rate_high_seen) begin
        low = first_cycle;
        high = first_cycle + history.size() / LANES;
        $display("MERGE no rate window, whole run counted");
      end
      foreach (counts[c, l]) begin
        counts[c][l] = 0;
      end
      foreach (total[c]) begin
        total[c] = 0;
        held[c] = 0;
      end
      for (longint unsigned c = low + 1; c <= high; c++) begin
        for (int l = 0; l < LANES; l++) begin
          longint unsigned position;
          byte unsigned code;
          position = (c - first_cycle) * LANES + longint'(l);
          if (c >= first_cycle && position < history.size()) begin
            code = history[position] & 8'h7F;
            counts[code][l]++;
            total[code]++;
            held[code] += longint'(history[position][7]);
          end
        end
      end
      lane_cycles = 0;
      held_cycles = 0;
      foreach (total[c]) begin
        lane_cycles += total[c];
        held_cycles += held[c];
      end
      $display("MERGE window cycles %0d to %0d, %0d lane cycles, %0d of them in the condition", low, high,
               lane_cycles, held_cycles);
      $display("MERGE %-46s %7s %7s %7s %7s %8s %9s", "class", "lane0", "lane1", "lane2", "lane3", "share",
               "condition");
      for (int c = 0; c < CLASS_COUNT; c++) begin
        if (total[c] != 0 || c == UNCLASSIFIED) begin
          $display("MERGE %-46s %7d %7d %7d %7d %8.4f %9d", class_name(c), counts[c][0], counts[c][1], counts[c][2],
                   counts[c][3], (lane_cycles == 0) ? 0.0 : real'(total[c]) / real'(lane_cycles), held[c]);
        end
      end
      $display("MERGE merged share in the condition %.4f",
               (held_cycles == 0) ? 0.0 : real'(held[MERGED]) / real'(held_cycles));
      for (int c = 0; c < CLASS_COUNT; c++) begin
        $display("MERGE_CLASS %0d %0d %0d %s", c, total[c], held[c], class_name(c));
      end
      $display("MERGE_LANE_CYCLES %0d %0d", lane_cycles, held_cycles);
      $display("MERGE_UNCLASSIFIED_RUN %0d", unclassified);
    end
  end

endmodule

`define MERGE_LANES(name) {u_lane3.name, u_lane2.name, u_lane1.name, u_lane0.name}

bind row_update_engine merge_monitor u_merge_monitor (
  .clk                   (clk),
  .rst_n                 (&lane_rst_n),
  .entry_step            (`MERGE_LANES(u_merge.entry_step)),
  .step                  (`MERGE_LANES(u_merge.step)),
  .hold_stall            (`MERGE_LANES(u_merge.hold_stall)),
  .token_only            (`MERGE_LANES(u_merge.token_only)),
  .current_valid         (`MERGE_LANES(u_merge.current_valid)),
  .drain                 (`MERGE_LANES(u_merge.drain)),
  .credit_ok             (`MERGE_LANES(u_merge.credit_ok)),
  .heads_ready           (`MERGE_LANES(u_merge.heads_ready)),
  .started               (`MERGE_LANES(u_merge.started)),
  .plan_take             (`MERGE_LANES(u_merge.plan_take)),
  .captured_pending      (`MERGE_LANES(u_merge.captured_pending)),
  .settled               (`MERGE_LANES(u_merge.settled)),
  .aligned               (`MERGE_LANES(u_merge.aligned)),
  .fill_pair             (`MERGE_LANES(u_context.fill_pair)),
  .read_planned_all      (`MERGE_LANES(u_context.read_planned_all)),
  .header_seen           (`MERGE_LANES(u_context.header_seen)),
  .pair_count            (`MERGE_LANES(u_context.pair_count)),
  .pivot_done            (`MERGE_LANES(u_context.pivot_done)),
  .recip_valid           (`MERGE_LANES(u_context.recip_valid)),
  .target_valid          (`MERGE_LANES(u_context.target_valid)),
  .row_loaded            (`MERGE_LANES(u_context.row_loaded)),
  .multiplier_done       (`MERGE_LANES(u_context.multiplier_done)),
  .target_index          (`MERGE_LANES(u_context.target_index)),
  .step_token            (`MERGE_LANES(step_token)),
  .step_index            (`MERGE_LANES(step_index)),
  .pair_tag              (`MERGE_LANES(u_context.pair_tag)),
  .out_tag               (lane_out_tag),
  .lane_tag              (lane_tag),
  .desc_held             (desc_held),
  .resolve_state         (u_dispatch.resolve_state),
  .resolve_tag           (u_dispatch.tag),
  .desc_slot_busy        (desc_slot_busy),
  .issue_active          (u_dispatch.issue_active),
  .fill_pending          (u_pivot_control.fill_pending),
  .fill_started          (u_pivot_control.fill_started),
  .broadcast_head_buffer (u_pivot_control.head_buffer),
  .broadcast_tag         (u_pivot_control.broadcast_tag),
  .capture_valid         (u_pivot_control.capture_valid),
  .capture_phase         (u_pivot_control.c_phase),
  .capture_buffer        (u_pivot_control.c_buffer),
  .memory_valid          (u_pivot_control.memory_valid),
  .memory_phase          (u_pivot_control.m_phase),
  .memory_buffer         (u_pivot_control.m_buffer),
  .broadcast_queued      (u_pivot_control.queue_count != '0),
  .broadcast_request     (u_pivot_control.broadcast_request),
  .broadcast_busy        (sb_bcast_busy),
  .pivot_valid           (pivot_valid),
  .pivot_last            (pivot_last),
  .rdata_valid           (row_rdata_valid),
  .rdata_ready           (row_rdata_ready),
  .head_dest             (u_read_router.head.dest),
  .head_local            (u_read_router.head.local_index),
  .head_valid            (u_read_router.chunk_count != '0),
  .commanded             (commanded),
  .load_credits          (u_read_router.credit),
  .reader_busy           (u_read_request.current_valid),
  .reader_queue          (u_read_request.queue_count)
);

`undef MERGE_LANES
