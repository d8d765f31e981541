module case_monitor
  import engine_pkg::*;
#(
  localparam int INDEX_COUNT = 1 << INDEX_W
)
(
  input logic                          clk,
  input logic                          rst_n,

  // descriptor port
  input logic                          desc_valid,
  input logic                          desc_ready,
  input logic                          desc_last,
  input logic [63:0]                   desc_data,

  // lane outputs
  input logic [LANES-1:0]              lane_out_valid,
  input logic [LANES-1:0]              lane_out_eor,
  input logic [LANES-1:0]              lane_out_fwd,
  input logic [LANES-1:0]              lane_out_first,
  input logic [LANES-1:0][1:0]         lane_out_error,
  input logic [LANES-1:0][INDEX_W-1:0] lane_out_index,
  input logic [LANES-1:0][TAG_W-1:0]   lane_out_tag,
  input logic [LANES-1:0]              lane_capture_valid,
  input logic [LANES-1:0]              lane_capture_ok,
  input logic [LANES-1:0]              lane_hold_stall,

  // dispatch
  input logic [3:0]                    resolve_state,
  input logic [TAG_W-1:0]              resolve_tag,
  input logic                          claim_event,
  input logic                          claim_continuation,
  input logic [INDEX_COUNT-1:0]        reserved,
  input logic                          reserve_event,
  input logic [INDEX_W-1:0]            reserve_index,
  input logic                          sb_resp_valid,
  input logic                          sb_resp_hit,
  input logic [INDEX_W-1:0]            sb_resp_index,
  input logic                          job_push,
  input logic [1:0]                    job_kind,
  input logic [TAG_W-1:0]              job_tag,
  input logic [INDEX_W-1:0]            job_index,
  input logic [ROW_W-1:0]              job_row,

  // pivot control and fill port
  input logic                          capture_valid,
  input logic [2:0]                    capture_phase,
  input logic [INDEX_W-1:0]            capture_index,
  input logic [TAG_W-1:0]              capture_tag,
  input logic                          next_valid,
  input logic [1:0]                    next_kind,
  input logic [INDEX_W-1:0]            next_index,
  input logic                          capture_direct_start,
  input logic                          capture_end_empty_error,
  input logic                          memory_hold,

  // broadcast
  input logic [TAG_W-1:0]              broadcast_tag,
  input logic                          broadcast_start,
  input logic                          direct_start,
  input logic                          pivot_valid
);

  // State codes of dispatch and the capture engine, as their enums number them
  localparam logic [3:0] R_PIVOT_RESPONSE = 4'd4;
  localparam logic [3:0] R_TARGET_LOOKUP = 4'd5;
  localparam logic [2:0] C_REQUEST = 3'd0;
  localparam logic [2:0] C_ANSWER = 3'd1;
  localparam logic [2:0] C_READ_REQUEST = 3'd4;
  localparam logic [1:0] JOB_MEMORY = 2'd0;
  localparam logic [1:0] JOB_CAPTURE = 2'd1;
  localparam int OUTPUT_LATENCY = 5;               // compare register to out_
  localparam int LIMIT_CYCLES = 10;
  localparam int TAGS = 1 << TAG_W;

  longint now;

  // COUNTS
  int forwarded_starts;
  int behind_starts;                                // F1: captured row starts on a lane that another lane is ahead of
  int two_pending_cycles;                           // F2: a capture of another target of the same descriptor waits
  int two_pending_events;
  int sibling_captures;                             // F2: consecutive captured rows that are targets of one descriptor
  int memory_wait_cycles;                           // F2: a memory entry waits while the captured lane sends
  int target_release_hits;                          // F3: a target lookup hits an index already clear
  int pivot_release_hits;                           // F3: a pivot lookup hits an index already clear
  int request_release_hits;                         // F3: a capture's index clears before CAPTURE goes out
  int refusals;
  int refusal_release_hits;                         // F3: a refused capture whose index is already clear
  int answer_gap [9];                               // F4: cycles from capture answer to first forwarded output
  int answer_gap_min;
  int early_outputs;
  int bound_pivots;                                 // pivots that the 10-cycle limit binds
  int bound_direct;
  int bound_stored;
  int bound_memory;
  int bound_worst;
  int bound_held;                                   // bound pivots whose row was held for the lookup
  int bound_early;                                  // bound pivots in a descriptor ahead of a continuation
  int bound_last_worst;                             // worst latency of the other bound pivots
  int free_error;                                   // pivots of the next descriptor that no limit binds, by cause
  int free_late;
  int free_older;
  int free_memory_latency_max;
  int free_timed;                                   // free pivots timed from their row's first compare
  int free_latency_max;
  int hold_cycles;                                  // lane cycles held for a pending pivot lookup
  int hold_events;
  int capture_margin_min;                           // fewest cycles from a captured pivot's descriptor to its row's start
  int memory_margin_max;                            // most such cycles for a pivot read from memory
  int violations;
  int job_index_releases;                           // F5: a waiting pivot job's index is released
  int job_index_windows;                            // F5: a target is reserved where it could take that index
  int job_index_taken;                              // F5: the target takes it

  // PER INDEX
  logic [TAG_W-1:0] index_tag [INDEX_COUNT];
  longint           index_start [INDEX_COUNT];
  logic             index_started [INDEX_COUNT];
  logic             index_entries [INDEX_COUNT];
  logic [1:0]       index_error [INDEX_COUNT];
  logic             index_ended [INDEX_COUNT];
  logic             index_held [INDEX_COUNT];

  // PER DESCRIPTOR TAG
  logic             record_open [TAGS];
  logic [INDEX_W-1:0] record_index [TAGS];
  longint           record_accept [TAGS];
  longint           record_start [TAGS];
  logic             record_started [TAGS];
  logic             record_direct [TAGS];
  logic             record_memory [TAGS];
  logic             record_ended [TAGS];
  logic             record_entries [TAGS];
  logic [1:0]       record_error [TAGS];
  logic             record_bound [TAGS];
  logic             record_held [TAGS];
  logic             record_early [TAGS];

  // PER DESCRIPTOR TAG, FROM ITS CLAIM
  logic             tag_continues [TAGS];

  // HOLD HISTORY
  // A lane's first compare is seen at out_first, 6 cycles later. Bits 6 and 7
  // of the history hold the cycles just before that compare.
  logic [LANES-1:0][7:0] hold_history;
  logic [LANES-1:0]      hold_before;

  // ACCEPTED DESCRIPTORS
  logic   in_packet;
  logic [ROW_W-1:0] packet_pivot;
  logic [ROW_W-1:0] accepted_pivot [$];
  longint accepted_cycle [$];

  // BROADCAST TAG
  // The pivot carries no descriptor tag, so the tag of each broadcast is
  // rebuilt here. A BROADCAST command starts in the pivot two cycles after its
  // grant and a direct entry one cycle after the fill port, so each tag is
  // delayed by as much and taken when the pivot starts or loads a broadcast.
  logic [1:0][TAG_W-1:0] command_tag_delay;
  logic [TAG_W-1:0]      direct_tag_delay;
  logic [TAG_W-1:0]      pivot_tag;

  always_ff @(posedge clk) begin
    command_tag_delay <= {command_tag_delay[0], broadcast_tag};
    direct_tag_delay <= capture_tag;
    if (!rst_n) begin
      pivot_tag <= '0;
    end else if (broadcast_start) begin
      pivot_tag <= command_tag_delay[1];
    end else if (direct_start) begin
      pivot_tag <= direct_tag_delay;
    end
  end

  // ANSWER TIMING
  logic             last_capture_valid;
  logic [TAG_W-1:0] last_capture_source;
  logic             answer_open;
  logic [1:0]       answer_lane;
  longint           answer_cycle;

  initial begin
    bench_pkg::case_monitor_bound = 1'b1;
    now = 0;
    in_packet = 1'b0;
    answer_open = 1'b0;
    forwarded_starts = 0;
    behind_starts = 0;
    two_pending_cycles = 0;
    two_pending_events = 0;
    memory_wait_cycles = 0;
    target_release_hits = 0;
    pivot_release_hits = 0;
    request_release_hits = 0;
    refusals = 0;
    refusal_release_hits = 0;
    early_outputs = 0;
    answer_gap_min = -1;
    sibling_captures = 0;
    last_capture_valid = 1'b0;
    bound_pivots = 0;
    bound_direct = 0;
    bound_stored = 0;
    bound_memory = 0;
    bound_worst = 0;
    free_error = 0;
    free_late = 0;
    free_older = 0;
    free_memory_latency_max = 0;
    free_timed = 0;
    free_latency_max = 0;
    bound_held = 0;
    bound_early = 0;
    bound_last_worst = 0;
    hold_cycles = 0;
    hold_events = 0;
    hold_history = '0;
    hold_before = '0;
    foreach (tag_continues[t]) tag_continues[t] = 1'b0;
    capture_margin_min = -1;
    memory_margin_max = 0;
    violations = 0;
    job_index_releases = 0;
    job_index_windows = 0;
    job_index_taken = 0;
    foreach (answer_gap[i]) answer_gap[i] = 0;
    for (int t = 0; t < TAGS; t++) begin
      record_open[t] = 1'b0;
    end
    for (int i = 0; i < INDEX_COUNT; i++) begin
      index_started[i] = 1'b0;
      index_entries[i] = 1'b0;
      index_error[i] = ERROR_NONE;
      index_ended[i] = 1'b0;
      index_held[i] = 1'b0;
    end
  end

  logic [1:0] capture_lane;
  logic       two_pending;
  logic       two_pending_before;

  // Pivot jobs that name an index and read the top's table for it only in a later cycle:
  // in the job slot, and in the capture engine while its CAPTURE awaits the answer. The
  // engines' wait phases read the table in every cycle and leave in the cycle in which the
  // index is clear, so a RESERVE in that cycle comes too late to mislead them.
  localparam int JOBS = 2;

  logic [JOBS-1:0]              job_waits;
  logic [JOBS-1:0][INDEX_W-1:0] job_waits_on;
  logic [INDEX_COUNT-1:0]       reserved_before;

  assign job_waits[0] = next_valid & (next_kind != JOB_MEMORY);
  assign job_waits_on[0] = next_index;
  assign job_waits[1] = capture_valid & (capture_phase == C_ANSWER);
  assign job_waits_on[1] = capture_index;

  // Lowest index of a lane that is clear in the top's table, the one that a RESERVE there takes
  function automatic logic [INDEX_W-1:0] lowest_clear(input logic [1:0] lane);
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (!reserved[{lane, LOCAL_W'(i)}]) begin
        return {lane, LOCAL_W'(i)};
      end
    end
    return '1;
  endfunction

  assign capture_lane = capture_index[INDEX_W-1 -: 2];
  assign two_pending = capture_valid & next_valid & (next_kind == JOB_CAPTURE)
                     & (index_tag[next_index] == index_tag[capture_index]);

  // Whether a row reserved for tag source is a target of the pivot merged just before the
  // descriptor of tag pivot_tag, whose continuations count with it.
  function automatic bit from_pivot_before(input logic [TAG_W-1:0] source, input logic [TAG_W-1:0] pivot_tag);
    logic [TAG_W-1:0] previous;
    previous = pivot_tag - 1'b1;
    for (int i = 0; i < TAGS - 1; i++) begin
      if (source == previous) begin
        return 1'b1;
      end
      if (!tag_continues[previous]) begin
        return 1'b0;
      end
      previous = previous - 1'b1;
    end
    return 1'b0;
  endfunction

  logic [LANES-1:0][7:0] hold_history_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hold_history_next[l] = {hold_history[l][6:0], lane_hold_stall[l]};
      hold_before[l] = hold_history[l][6] | hold_history[l][7];
    end
  end

  // Judges a pivot against the limit at its first broadcast entry. The limit binds when the
  // pivot was a target of the pivot before it (its continuations included), the descriptor was
  // taken before the row's first compare and the row has an updated result. Every other pivot
  // whose row has started is timed as a figure, without the limit. A violation is counted and
  // printed rather than stopping the run, so that the run still writes its coverage.
  function automatic void judge(input int t);
    int latency;
    int margin;
    bit updated;
    latency = int'(now + 1 - record_start[t]);
    margin = int'(record_start[t] - record_accept[t]);
    updated = record_entries[t] && (record_error[t] == ERROR_NONE || record_error[t] == ERROR_OVERFLOW);
    if (record_started[t] && !(record_bound[t] && updated && margin > 0)) begin
      free_timed++;
      if (latency > free_latency_max) begin
        free_latency_max = latency;
      end
    end
    if (!record_bound[t]) begin
      free_older++;
    end else if (!updated) begin
      free_error++;
    end else if (!record_started[t] || margin <= 0) begin
      free_late++;
      if (record_memory[t] && latency > free_memory_latency_max) begin
        free_memory_latency_max = latency;
      end
    end else begin
      bound_pivots++;
      if (record_held[t]) begin
        bound_held++;
      end
      if (record_direct[t]) begin
        bound_direct++;
      end else if (record_memory[t]) begin
        bound_memory++;
      end else begin
        bound_stored++;
      end
      if (latency > bound_worst) begin
        bound_worst = latency;
      end
      if (record_early[t]) begin
        bound_early++;
      end else if (latency > bound_last_worst) begin
        bound_last_worst = latency;
      end
      if (!record_memory[t] && (capture_margin_min < 0 || margin < capture_margin_min)) begin
        capture_margin_min = margin;
      end
      if (record_memory[t] && margin > memory_margin_max) begin
        memory_margin_max = margin;
      end
      if (latency > LIMIT_CYCLES) begin
        violations++;
        bench_pkg::limit_violations++;
        bench_pkg::limit_latency = latency;
        if (violations <= 4) begin
          $display("ERROR: case_monitor: the pivot of tag %0d reached the lanes %0d cycles after its row's first compare (%s), against a limit of %0d; its descriptor was taken %0d cycles before that compare",
                   t, latency, record_memory[t] ? "read from memory" : record_direct[t] ? "direct" : "stored",
                   LIMIT_CYCLES, margin);
        end
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    now <= now + 1;
    reserved_before <= reserved;
    if (!rst_n) begin
      in_packet <= 1'b0;
      answer_open <= 1'b0;
      accepted_pivot.delete();
      accepted_cycle.delete();
      for (int t = 0; t < TAGS; t++) begin
        record_open[t] <= 1'b0;
      end
      two_pending_before <= 1'b0;
    end else begin
      two_pending_before <= two_pending;

      // descriptors accepted at the port
      if (desc_valid & desc_ready) begin
        if (!in_packet) begin
          packet_pivot = desc_data[ROW_W-1:0];
        end
        if (desc_last) begin
          accepted_pivot.push_back(packet_pivot);
          accepted_cycle.push_back(now);
        end
        in_packet <= !desc_last;
      end

      // continuations, recorded at each descriptor's claim
      if (claim_event) begin
        tag_continues[resolve_tag] <= claim_continuation;
      end

      // lane cycles held for a pivot lookup
      for (int l = 0; l < LANES; l++) begin
        if (lane_hold_stall[l]) begin
          hold_cycles++;
          if (!hold_history[l][0]) begin
            hold_events++;
          end
        end
      end
      hold_history <= hold_history_next;

      // index bookkeeping
      if (reserve_event) begin
        index_tag[reserve_index] <= resolve_tag;
        index_started[reserve_index] <= 1'b0;
        index_entries[reserve_index] <= 1'b0;
        index_error[reserve_index] <= ERROR_NONE;
        index_ended[reserve_index] <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if ((lane_out_valid[l] | lane_out_eor[l]) & lane_out_first[l]) begin
          index_start[lane_out_index[l]] <= now - OUTPUT_LATENCY;
          index_started[lane_out_index[l]] <= 1'b1;
          index_held[lane_out_index[l]] <= hold_before[l];
          for (int t = 0; t < TAGS; t++) begin
            if (record_open[t] && !record_started[t] && record_index[t] == lane_out_index[l]) begin
              record_start[t] <= now - OUTPUT_LATENCY;
              record_started[t] <= 1'b1;
            end
          end
        end
        if (lane_out_valid[l]) begin
          index_entries[lane_out_index[l]] <= 1'b1;
        end
        if (lane_out_eor[l]) begin
          index_error[lane_out_index[l]] <= lane_out_error[l];
          index_ended[lane_out_index[l]] <= 1'b1;
        end
        for (int t = 0; t < TAGS; t++) begin
          if (record_open[t] && !record_ended[t] && record_index[t] == lane_out_index[l]) begin
            if (lane_out_valid[l]) begin
              record_entries[t] <= 1'b1;
            end
            if (lane_out_eor[l]) begin
              record_error[t] <= lane_out_error[l];
              record_ended[t] <= 1'b1;
            end
          end
        end
      end

      // F1
      for (int l = 0; l < LANES; l++) begin
        if (lane_out_fwd[l] & lane_out_first[l] & (lane_out_valid[l] | lane_out_eor[l])) begin
          forwarded_starts++;
          for (int m = 0; m < LANES; m++) begin
            if (lane_out_tag[m] == lane_out_tag[l] + 1'b1) begin
              behind_starts++;
              break;
            end
          end
        end
      end

      // F2
      if (two_pending) begin
        two_pending_cycles++;
        if (!two_pending_before) begin
          two_pending_events++;
        end
      end
      if (memory_hold) begin
        memory_wait_cycles++;
      end

      // F3
      if (sb_resp_valid & sb_resp_hit & !reserved[sb_resp_index]) begin
        if (resolve_state == R_TARGET_LOOKUP) begin
          target_release_hits++;
        end else if (resolve_state == R_PIVOT_RESPONSE) begin
          pivot_release_hits++;
        end
      end
      if (capture_valid & (capture_phase == C_REQUEST) & !reserved[capture_index]) begin
        request_release_hits++;
      end
      if (capture_valid & (capture_phase == C_ANSWER) & lane_capture_valid[capture_lane] & !lane_capture_ok[capture_lane]) begin
        refusals++;
        if (!reserved[capture_index]) begin
          refusal_release_hits++;
        end
      end

      // F4
      if (capture_valid & (capture_phase == C_ANSWER) & lane_capture_valid[capture_lane] & lane_capture_ok[capture_lane]) begin
        answer_open <= 1'b1;
        answer_lane <= capture_lane;
        answer_cycle <= now;
        if (last_capture_valid && last_capture_source == index_tag[capture_index]) begin
          sibling_captures++;
        end
        last_capture_valid <= 1'b1;
        last_capture_source <= index_tag[capture_index];
        if (lane_out_fwd[capture_lane] & lane_out_first[capture_lane]) begin
          answer_gap[0]++;
          answer_gap_min = 0;
          answer_open <= 1'b0;
        end
      end else if (capture_valid & (capture_phase == C_ANSWER) & lane_out_fwd[capture_lane] & lane_out_first[capture_lane]) begin
        early_outputs++;
        $display("ERROR: case_monitor: the captured row of lane %0d starts before its capture answer", capture_lane);
      end
      if (answer_open & lane_out_fwd[answer_lane] & lane_out_first[answer_lane]) begin
        answer_gap[(now - answer_cycle > 8) ? 8 : int'(now - answer_cycle)]++;
        if (answer_gap_min < 0 || now - answer_cycle < answer_gap_min) begin
          answer_gap_min = int'(now - answer_cycle);
        end
        answer_open <= 1'b0;
      end

      // F5
      for (int j = 0; j < JOBS; j++) begin
        if (job_waits[j] & reserved_before[job_waits_on[j]] & !reserved[job_waits_on[j]]) begin
          job_index_releases++;
        end
      end
      if (reserve_event) begin
        automatic bit window = 1'b0;
        automatic bit taken = 1'b0;
        for (int j = 0; j < JOBS; j++) begin
          if (job_waits[j] & !reserved[job_waits_on[j]]
              & (job_waits_on[j] == lowest_clear(reserve_index[INDEX_W-1 -: 2]))) begin
            window = 1'b1;
          end
          if (job_waits[j] & (reserve_index == job_waits_on[j])) begin
            taken = 1'b1;
          end
        end
        if (window) begin
          job_index_windows++;
        end
        if (taken) begin
          job_index_taken++;
          $display("ERROR: case_monitor: a target of tag %0d is reserved on index %0d, which a waiting pivot job names",
                   resolve_tag, reserve_index);
        end
      end

      // PIVOTS OF THE NEXT DESCRIPTOR
      if (job_push) begin
        while (accepted_pivot.size() > 0 && accepted_pivot[0] != job_row) begin
          void'(accepted_pivot.pop_front());
          void'(accepted_cycle.pop_front());
        end
        if (job_kind != JOB_MEMORY || sb_resp_hit) begin
          if (accepted_cycle.size() > 0) begin
            record_open[job_tag] <= 1'b1;
            record_bound[job_tag] <= from_pivot_before(index_tag[job_index], job_tag);
            record_held[job_tag] <= index_held[job_index];
            record_early[job_tag] <= index_tag[job_index] != job_tag - 1'b1;
            record_index[job_tag] <= job_index;
            record_accept[job_tag] <= accepted_cycle[0];
            record_start[job_tag] <= index_start[job_index];
            record_started[job_tag] <= index_started[job_index];
            record_direct[job_tag] <= 1'b0;
            record_memory[job_tag] <= job_kind != JOB_CAPTURE;
            record_ended[job_tag] <= index_started[job_index] && index_ended[job_index];
            record_entries[job_tag] <= index_entries[job_index];
            record_error[job_tag] <= index_error[job_index];
          end
        end
        if (accepted_pivot.size() > 0) begin
          void'(accepted_pivot.pop_front());
          void'(accepted_cycle.pop_front());
        end
      end
      if (capture_direct_start) begin
        record_direct[capture_tag] <= 1'b1;
      end
      if (capture_valid & (capture_phase == C_READ_REQUEST)) begin
        record_memory[capture_tag] <= 1'b1;
      end
      if (pivot_valid && record_open[pivot_tag]) begin
        judge(int'(pivot_tag));
        record_open[pivot_tag] <= 1'b0;
      end
    end
  end

  // Two captured rows never share the fill port.
  one_captured_row: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(lane_out_fwd & (lane_out_valid | lane_out_eor)))
    else $error("case_monitor: two lanes send captured rows in one cycle");

  final begin
    $display("CASE forwarded_starts %0d", forwarded_starts);
    $display("CASE f1_start_behind %0d", behind_starts);
    $display("CASE f2_two_pending %0d (%0d cycles)", two_pending_events, two_pending_cycles);
    $display("CASE f2_sibling_captures %0d", sibling_captures);
    $display("CASE f2_memory_wait %0d", memory_wait_cycles);
    $display("CASE f3_target_release %0d", target_release_hits);
    $display("CASE f3_pivot_release %0d", pivot_release_hits);
    $display("CASE f3_request_release %0d", request_release_hits);
    $display("CASE f3_refusals %0d", refusals);
    $display("CASE f3_refusal_release %0d", refusal_release_hits);
    $display("CASE f4_same_cycle %0d", answer_gap[0]);
    for (int gap = 1; gap < 8; gap++) begin
      $display("CASE f4_gap_%0d %0d", gap, answer_gap[gap]);
    end
    $display("CASE f4_gap_8_or_more %0d", answer_gap[8]);
    $display("CASE f4_answer_gap_min %0d", answer_gap_min);
    $display("CASE f4_output_before_answer %0d", early_outputs);
    $display("CASE f5_job_index_release %0d", job_index_releases);
    $display("CASE f5_job_index_window %0d", job_index_windows);
    $display("CASE f5_job_index_taken %0d", job_index_taken);
    $display("CASE limit_bound %0d", bound_pivots);
    $display("CASE limit_bound_direct %0d", bound_direct);
    $display("CASE limit_bound_stored %0d", bound_stored);
    $display("CASE limit_bound_memory %0d", bound_memory);
    $display("CASE limit_bound_worst %0d", bound_worst);
    $display("CASE limit_capture_margin_min %0d", capture_margin_min);
    $display("CASE limit_memory_margin_max %0d", memory_margin_max);
    $display("CASE limit_violations %0d", violations);
    $display("CASE limit_free_error_row %0d", free_error);
    $display("CASE limit_free_late_lookup %0d", free_late);
    $display("CASE limit_free_memory_worst %0d", free_memory_latency_max);
    $display("CASE limit_free_older_target %0d", free_older);
    $display("CASE limit_free_timed %0d", free_timed);
    $display("CASE limit_free_latency_worst %0d", free_latency_max);
    $display("CASE limit_bound_held %0d", bound_held);
    $display("CASE limit_bound_behind_continuation %0d", bound_early);
    $display("CASE limit_bound_last_worst %0d", bound_last_worst);
    $display("CASE hold_events %0d", hold_events);
    $display("CASE hold_cycles %0d", hold_cycles);
  end

endmodule

bind row_update_engine case_monitor u_case_monitor (
  .clk                     (clk),
  .rst_n                   (core_rst_n),
  .desc_valid              (desc_valid),
  .desc_ready              (desc_ready),
  .desc_last               (desc_last),
  .desc_data               (desc_data),
  .lane_out_valid          (lane_out_valid),
  .lane_out_eor            (lane_out_eor),
  .lane_out_fwd            (lane_out_fwd),
  .lane_out_first          (lane_out_first),
  .lane_out_error          (lane_out_error),
  .lane_out_index          (lane_out_index),
  .lane_out_tag            (lane_out_tag),
  .lane_capture_valid      (lane_capture_valid),
  .lane_capture_ok         (lane_capture_ok),
  .lane_hold_stall         ({u_lane3.u_merge.hold_stall, u_lane2.u_merge.hold_stall,
                             u_lane1.u_merge.hold_stall, u_lane0.u_merge.hold_stall}),
  .resolve_state           (u_dispatch.resolve_state),
  .resolve_tag             (u_dispatch.tag),
  .claim_event             (u_dispatch.broadcast_queue_push),
  .claim_continuation      (u_dispatch.continuation),
  .reserved                (reserved),
  .reserve_event           (reserve_event),
  .reserve_index           (reserve_index),
  .sb_resp_valid           (sb_resp_valid),
  .sb_resp_hit             (sb_resp_hit),
  .sb_resp_index           (sb_resp_index),
  .job_push                (job_push),
  .job_kind                (job_kind),
  .job_tag                 (job_tag),
  .job_index               (job_index),
  .job_row                 (job_row),
  .capture_valid           (u_pivot_control.capture_valid),
  .capture_phase           (u_pivot_control.c_phase),
  .capture_index           (u_pivot_control.c_index),
  .capture_tag             (u_pivot_control.c_tag),
  .next_valid              (u_pivot_control.next_valid),
  .next_kind               (u_pivot_control.next_kind),
  .next_index              (u_pivot_control.next_index),
  .capture_direct_start    (capture_direct_start),
  .capture_end_empty_error (capture_end_empty_error),
  .memory_hold             (memory_hold),
  .broadcast_tag           (u_pivot_control.broadcast_tag),
  .broadcast_start         (u_pivot.broadcast_command),
  .direct_start            (u_pivot.direct_valid),
  .pivot_valid             (pivot_valid)
);
