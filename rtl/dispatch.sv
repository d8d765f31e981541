// Dispatch of descriptors with pivot and target lookups, lane choice, reservations and lane commands.
module dispatch
  import engine_pkg::*;
#(
  localparam int INDEX_COUNT = 1 << INDEX_W,
  localparam int OUTSTANDING_W = $clog2(IN_FLIGHT * MAX_LEN + 1),
  localparam int DESC_SLOTS = 4,
  localparam int DESC_SLOT_W = 2
)
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // intake buffer
  input  logic                                desc_held,
  input  logic                                header_valid,
  input  logic [ROW_W-1:0]                    header_row,
  input  logic                                desc_reject,
  output logic                                hold_busy,
  input  logic [ROW_W-1:0]                    desc_pivot_row,
  input  logic [LEN_W-1:0]                    desc_pivot_len,
  input  logic [3:0]                          desc_target_count,
  input  logic [21:0]                         desc_base,
  output logic [3:0]                          target_select,
  input  logic [ROW_W-1:0]                    target_row,
  input  logic [LEN_W-1:0]                    target_len,
  output logic                                desc_take,
  input  logic [MAX_TARGETS-1:0][LEN_W-1:0]   desc_target_lens,

  // lane status
  input  logic [LANES-1:0][TAG_W-1:0]         lane_out_tag,

  // lane commands
  output logic [LANES-1:0]                    cmd_valid,
  output logic [LANES-1:0][1:0]               cmd_op,
  output logic [LANES-1:0][TAG_W-1:0]         cmd_tag,
  output logic [LANES-1:0][1:0]               cmd_count,
  output logic [LANES-1:0][SLOT_W-1:0]        cmd_slot,
  output logic [LANES-1:0][ROW_W-1:0]         cmd_row,
  output logic [LANES-1:0][LEN_W-1:0]         cmd_len,
  output logic [LANES-1:0][INDEX_W-1:0]       cmd_index,
  output logic [LANES-1:0]                    cmd_aligned,

  // scoreboard and staging commands
  output logic                                sb_valid,
  output logic [2:0]                          sb_op,
  output logic [ROW_W-1:0]                    sb_row,
  output logic [INDEX_W-1:0]                  sb_index,
  output logic [1:0]                          sb_state,
  output logic                                sb_buffer,
  input  logic                                sb_resp_valid,
  input  logic                                sb_resp_hit,
  input  logic [INDEX_W-1:0]                  sb_resp_index,
  input  logic [1:0]                          sb_resp_state,
  input  logic [1:0]                          sb_buffer_free,

  // pivot fill jobs and broadcasts
  input  logic                                job_ready,
  output logic                                job_push,
  output logic [1:0]                          job_kind,
  output logic [TAG_W-1:0]                    job_tag,
  output logic                                job_buffer,
  output logic [INDEX_W-1:0]                  job_index,
  output logic [ROW_W-1:0]                    job_row,
  output logic [21:0]                         job_region,
  output logic [LEN_W-1:0]                    job_len,
  input  logic                                broadcast_queue_ready,
  output logic                                broadcast_queue_push,
  output logic                                broadcast_queue_buffer,
  output logic                                broadcast_queue_fill,
  input  logic [1:0]                          fill_pending,
  input  logic [INDEX_COUNT-1:0]              index_named,
  input  logic                                capture_request,
  input  logic [1:0]                          capture_lane,
  input  logic [ROW_W-1:0]                    capture_row,
  output logic                                capture_grant,
  input  logic                                broadcast_request,
  input  logic                                broadcast_buffer,
  output logic                                broadcast_grant,

  // completion
  input  logic                                completion_request,
  input  logic [2:0]                          completion_op,
  input  logic [INDEX_W-1:0]                  completion_index,
  input  logic [INDEX_W-1:0]                  completion_release_index,
  input  logic [1:0]                          completion_state,
  output logic                                completion_free,
  output logic                                reserve_event,
  output logic [INDEX_W-1:0]                  reserve_index,
  output logic                                desc_start,
  output logic [DESC_SLOT_W-1:0]              desc_start_slot,
  output logic [3:0]                          desc_start_count,
  output logic [ROW_W-1:0]                    desc_start_pivot,
  output logic [21:0]                         desc_start_base,
  input  logic [DESC_SLOTS-1:0]               desc_slot_busy,
  input  logic [INDEX_W-1:0]                  table_index,
  output logic [DESC_SLOT_W-1:0]              table_desc_slot,
  output logic [21:0]                         table_release_region,

  // target reads
  output logic                                read_push,
  output logic [1:0]                          read_push_lane,
  output logic [LOCAL_W-1:0]                  read_push_local,
  output logic [LEN_W-1:0]                    read_push_len,
  output logic [SLOT_W-1:0]                   read_push_slot,
  output logic [TAG_W-1:0]                    read_push_tag,
  output logic                                read_push_open,

  // row regions
  input  logic [LANES-1:0][LOCAL_W-1:0]       packer_local,
  output logic [LANES-1:0][21:0]              packer_region,
  input  logic [LANES-1:0][LOCAL_W-1:0]       reader_local,
  output logic [LANES-1:0][21:0]              reader_region,

  // index status
  output logic [INDEX_COUNT-1:0]              reserved,
  output logic [INDEX_COUNT-1:0]              commanded,

  output logic                                busy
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

  localparam logic [1:0] JOB_MEMORY = 2'd0;
  localparam logic [1:0] JOB_CAPTURE = 2'd1;
  localparam logic [1:0] JOB_WAIT = 2'd2;

  // RESOLVE STATES
  typedef enum logic [3:0] {
    R_IDLE,
    R_BUFFER,
    R_CLAIM,
    R_PIVOT_LOOKUP,
    R_PIVOT_RESPONSE,
    R_TARGET_LOOKUP,
    R_TARGET_WAIT,
    R_CHOOSE,
    R_RESERVE,
    R_FINISH
  } resolve_state_t;

  resolve_state_t resolve_state;
  resolve_state_t resolve_next;

  // DESCRIPTOR CONTEXT
  logic [TAG_W-1:0] tag;
  logic             continuation;
  logic             buffer;
  logic             last_valid;
  logic [ROW_W-1:0] last_pivot;
  logic             last_buffer;
  logic [1:0]       claim_guard;
  logic [3:0]       lookups_issued;
  logic [3:0]       responses_seen;
  logic [3:0]       assign_count;
  logic [INDEX_COUNT-1:0] wait_mask;

  logic [1:0] buffer_usable;

  // A continuation names the pivot row and ROW_BASE of the descriptor accepted
  // just before it, while that one is still in flight, and so finds the pivot
  // staged. Any other descriptor stages its pivot again.
  logic [21:0]            last_base;
  logic [DESC_SLOT_W-1:0] previous_slot;
  logic                   continues;

  assign previous_slot = tag[DESC_SLOT_W-1:0] - 1'b1;
  assign continues = last_valid & (desc_pivot_row == last_pivot) & (desc_base == last_base)
                   & desc_slot_busy[previous_slot];

  // The pivot reports a CLAIM in sb_buffer_free three cycles after the sb_ command
  // register, so the flags are not trusted until then.
  assign buffer_usable = sb_buffer_free & ~fill_pending & {2{claim_guard == '0}};

  // LANE CHOICE
  logic [LANES-1:0][OUTSTANDING_W-1:0] outstanding;
  logic [LANES-1:0][1:0]               lane_assigned;
  logic [1:0]                          best_lane;
  logic [1:0]                          chosen_lane;
  logic [LOCAL_W-1:0]                  free_local;
  logic                                free_found;

  // Targets come longest first, and each goes to the lane with the fewest
  // entries of this descriptor to read so far, then the least outstanding
  // work, which balances both the read stream and the merges.
  logic [LANES-1:0][LEN_W+1:0] descriptor_load;

  // Every pair of lanes is compared at once, and a lane is chosen when it
  // comes first against every other open lane (ties to the lowest lane).
  logic [LANES-1:0]            lane_open;
  logic [LANES-1:0][LANES-1:0] lane_first;
  logic [LANES-1:0]            lane_wins;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = lane_assigned[l] < 2'(TARGETS_PER_LANE);
    end
    // The order is total, so each pair is compared once and the other
    // direction is its complement.
    lane_first = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = l + 1; m < LANES; m++) begin
        lane_first[l][m] = (descriptor_load[l] < descriptor_load[m])
                         | ((descriptor_load[l] == descriptor_load[m]) & (outstanding[l] <= outstanding[m]));
        lane_first[m][l] = !lane_first[l][m];
      end
    end
    best_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_wins[l] = lane_open[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          lane_wins[l] = lane_wins[l] & (!lane_open[m] | lane_first[l][m]);
        end
      end
      best_lane = best_lane | (lane_wins[l] ? 2'(l) : 2'd0);
    end
  end

  // An index that a waiting pivot job names is not free. The names are taken
  // a cycle late from a register, which is safe because a job names a new
  // index only at its push, and the descriptor's reservations come later.
  logic [INDEX_COUNT-1:0] named;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      named <= '0;
    end else begin
      named <= index_named;
    end
  end

  always_comb begin
    free_local = '0;
    free_found = 1'b0;
    for (int i = IN_FLIGHT - 1; i >= 0; i--) begin
      if (!reserved[{chosen_lane, LOCAL_W'(i)}] & !named[{chosen_lane, LOCAL_W'(i)}]) begin
        free_local = LOCAL_W'(i);
        free_found = 1'b1;
      end
    end
  end

  // Whether the chosen lane has a free index is also kept as a register,
  // formed from the next lane choice and the next index table, because the
  // RESERVE request decides the completion unit's grant. Every index is free
  // after reset.
  logic [INDEX_COUNT-1:0] reserved_next;
  logic [1:0]             chosen_lane_next;
  logic                   reserve_room;

  assign chosen_lane_next = (resolve_state == R_CHOOSE) ? best_lane : chosen_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_room <= 1'b1;
    end else begin
      logic room;
      room = 1'b0;
      for (int i = 0; i < IN_FLIGHT; i++) begin
        room = room | !(reserved_next[{chosen_lane_next, LOCAL_W'(i)}] | index_named[{chosen_lane_next, LOCAL_W'(i)}]);
      end
      reserve_room <= room;
    end
  end

  reserve_room_register: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    reserve_room == free_found)
    else $error("dispatch: free index register differs from the index table");

  logic [3:0]       picked_target;
  logic [LEN_W-1:0] picked_len;                   // length of the picked target, as target_len shows it
  logic [ROW_W-1:0] picked_row;
  logic [3:0]       longest;
  logic [LEN_W-1:0] longest_len;

  // SCOREBOARD PORT ARBITRATION
  logic             resolve_request;
  logic [2:0]       resolve_op;
  logic [ROW_W-1:0] resolve_row;
  logic             resolve_grant;

  always_comb begin
    resolve_request = 1'b0;
    resolve_op = SB_LOOKUP;
    resolve_row = target_row;
    case (resolve_state)
      R_CLAIM: begin
        resolve_request = 1'b1;
        resolve_op = SB_CLAIM;
      end
      R_PIVOT_LOOKUP: begin
        resolve_request = 1'b1;
        resolve_row = desc_pivot_row;
      end
      R_TARGET_LOOKUP: begin
        resolve_request = lookups_issued != desc_target_count;
      end
      R_RESERVE: begin
        resolve_request = reserve_room;
        resolve_op = SB_RESERVE;
        resolve_row = picked_row;
      end
      default: begin
      end
    endcase
  end

  assign broadcast_grant = broadcast_request;
  assign resolve_grant = resolve_request & !broadcast_request;
  assign completion_free = !broadcast_request & !resolve_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= broadcast_request | resolve_request | completion_request;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_request) begin
      sb_op <= SB_BROADCAST;
      sb_buffer <= broadcast_buffer;
    end else if (resolve_request) begin
      sb_op <= resolve_op;
      sb_row <= resolve_row;
      sb_index <= {chosen_lane, free_local};
      sb_buffer <= buffer;
    end else if (completion_request) begin
      sb_op <= completion_op;
      sb_index <= completion_index;
      sb_state <= completion_state;
    end
  end

  // RESOLVE SEQUENCE
  logic                   reserve_done;
  logic                   release_done;
  logic                   issue_active;
  logic [INDEX_COUNT-1:0] target_sent;

  assign reserve_done = resolve_grant & (resolve_state == R_RESERVE);
  assign release_done = completion_free & (completion_op == SB_RELEASE);

  always_comb begin
    resolve_next = resolve_state;
    case (resolve_state)
      R_IDLE: begin
        if (desc_held & !desc_slot_busy[tag[DESC_SLOT_W-1:0]] & broadcast_queue_ready) begin
          if (continues) begin
            resolve_next = R_CLAIM;
          end else begin
            resolve_next = R_BUFFER;
          end
        end
      end
      R_BUFFER: begin
        if (job_ready & (|buffer_usable)) begin
          resolve_next = R_CLAIM;
        end
      end
      R_CLAIM: begin
        if (resolve_grant) begin
          resolve_next = continuation ? R_TARGET_LOOKUP : R_PIVOT_LOOKUP;
        end
      end
      R_PIVOT_LOOKUP: begin
        if (resolve_grant) begin
          resolve_next = R_PIVOT_RESPONSE;
        end
      end
      R_PIVOT_RESPONSE: begin
        if (sb_resp_valid) begin
          resolve_next = R_TARGET_LOOKUP;
        end
      end
      R_TARGET_LOOKUP: begin
        if (sb_resp_valid & (responses_seen + 1'b1 == desc_target_count)) begin
          resolve_next = R_TARGET_WAIT;
        end
      end
      R_TARGET_WAIT: begin
        if (((wait_mask & reserved) == '0) & !issue_active) begin
          resolve_next = R_CHOOSE;
        end
      end
      R_CHOOSE: begin
        resolve_next = R_RESERVE;
      end
      R_RESERVE: begin
        if (reserve_done) begin
          resolve_next = (assign_count + 1'b1 == desc_target_count) ? R_FINISH : R_CHOOSE;
        end
      end
      R_FINISH: begin
        resolve_next = R_IDLE;
      end
      default: begin
        resolve_next = R_IDLE;
      end
    endcase
  end

  // read_push_open is a register of its own, formed from the next state,
  // because it reaches the start logic of every lane in the read request unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_state <= R_IDLE;
      read_push_open <= 1'b0;
    end else begin
      resolve_state <= resolve_next;
      read_push_open <= (resolve_next == R_CHOOSE) | (resolve_next == R_RESERVE);
    end
  end


  // The intake buffer is read for the longest target while it is chosen, so
  // that the reservation and its tables load the row and length from
  // registers of their own.
  always_comb begin
    if (resolve_state == R_TARGET_LOOKUP) begin
      target_select = lookups_issued;
    end else if (resolve_state == R_CHOOSE) begin
      target_select = longest;
    end else begin
      target_select = picked_target;
    end
  end

  // DESCRIPTOR CONTEXT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      last_valid <= 1'b0;
      claim_guard <= '0;
    end else begin
      if (resolve_state == R_FINISH) begin
        tag <= tag + 1'b1;
      end
      if ((resolve_state == R_CLAIM) & resolve_grant) begin
        last_valid <= 1'b1;
        claim_guard <= 2'd3;
      end else if (claim_guard != '0) begin
        claim_guard <= claim_guard - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_state == R_IDLE) begin
      continuation <= continues;
      buffer <= last_buffer;
    end else if ((resolve_state == R_BUFFER) & (|buffer_usable)) begin
      buffer <= !buffer_usable[0];
    end
    if ((resolve_state == R_CLAIM) & resolve_grant) begin
      last_pivot <= desc_pivot_row;
      last_base <= desc_base;
      last_buffer <= buffer;
    end
  end

  // LOOKUP COUNTS
  always_ff @(posedge clk) begin
    if (resolve_state == R_IDLE) begin
      lookups_issued <= '0;
      responses_seen <= '0;
      wait_mask <= '0;
    end else if (resolve_state == R_TARGET_LOOKUP) begin
      if (resolve_grant) begin
        lookups_issued <= lookups_issued + 1'b1;
      end
      if (sb_resp_valid) begin
        responses_seen <= responses_seen + 1'b1;
        if (sb_resp_hit) begin
          wait_mask[sb_resp_index] <= 1'b1;
        end
      end
    end
  end

  // PIVOT JOB
  assign job_push = (resolve_state == R_PIVOT_RESPONSE) & sb_resp_valid;
  assign job_tag = tag;
  assign job_buffer = buffer;
  assign job_index = sb_resp_index;
  assign job_row = desc_pivot_row;
  assign job_region = desc_base + 22'(desc_pivot_row);
  assign job_len = desc_pivot_len;

  always_comb begin
    if (!sb_resp_hit) begin
      job_kind = JOB_MEMORY;
    end else if ((sb_resp_state == STATE_WAITING) | (sb_resp_state == STATE_RESIDENT)) begin
      job_kind = JOB_CAPTURE;
    end else begin
      job_kind = JOB_WAIT;
    end
  end

  assign broadcast_queue_push = (resolve_state == R_CLAIM) & resolve_grant;
  assign broadcast_queue_buffer = buffer;
  assign broadcast_queue_fill = !continuation;

  // TARGET ORDER
  // The longest target not yet assigned is found in two steps. The longest of
  // each group of four is registered in every cycle, and R_CHOOSE picks among
  // the groups. In R_RESERVE the groups already leave out the target that is
  // being reserved, and in R_TARGET_WAIT the done flags of the descriptor
  // before, which clear only at its end, do not count.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = MAX_TARGETS / GROUP_SIZE;

  logic [MAX_TARGETS-1:0]       target_done;
  logic [MAX_TARGETS-1:0]       target_left;
  logic [GROUPS-1:0]            group_any;
  logic [GROUPS-1:0][LEN_W-1:0] group_len;
  logic [GROUPS-1:0][1:0]       group_member;

  always_comb begin
    for (int j = 0; j < MAX_TARGETS; j++) begin
      target_left[j] = (4'(j) < desc_target_count) & !(target_done[j] & (resolve_state != R_TARGET_WAIT))
                     & !((resolve_state == R_RESERVE) & (picked_target == 4'(j)));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0]            left;
    logic [GROUP_SIZE-1:0][LEN_W-1:0] lens;
    logic                             low_first;
    logic                             high_first;
    logic                             low_any;
    logic                             high_any;
    logic [LEN_W-1:0]                 low_len;
    logic [LEN_W-1:0]                 high_len;
    logic                             low_wins;

    assign left = target_left[g * GROUP_SIZE +: GROUP_SIZE];
    assign lens = desc_target_lens[g * GROUP_SIZE +: GROUP_SIZE];
    assign low_first = left[0] & (!left[1] | (lens[0] >= lens[1]));
    assign high_first = left[2] & (!left[3] | (lens[2] >= lens[3]));
    assign low_any = left[0] | left[1];
    assign high_any = left[2] | left[3];
    assign low_len = low_first ? lens[0] : lens[1];
    assign high_len = high_first ? lens[2] : lens[3];
    assign low_wins = low_any & (!high_any | (low_len >= high_len));

    always_ff @(posedge clk) begin
      group_any[g] <= low_any | high_any;
      group_len[g] <= low_wins ? low_len : high_len;
      group_member[g] <= low_wins ? {1'b0, !low_first} : {1'b1, !high_first};
    end
  end

  always_comb begin
    logic best_any;
    longest = '0;
    longest_len = '0;
    best_any = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g] & (!best_any | (group_len[g] > longest_len))) begin
        longest = 4'(g * GROUP_SIZE) + 4'(group_member[g]);
        longest_len = group_len[g];
        best_any = 1'b1;
      end
    end
  end

  // TARGET ASSIGNMENT
  logic [LANES-1:0][TARGETS_PER_LANE-1:0][ROW_W-1:0]   list_row;
  logic [LANES-1:0][TARGETS_PER_LANE-1:0][LEN_W-1:0]   list_len;
  logic [LANES-1:0][TARGETS_PER_LANE-1:0][LOCAL_W-1:0] list_local;

  always_ff @(posedge clk) begin
    if (resolve_state == R_TARGET_WAIT) begin
      assign_count <= '0;
      lane_assigned <= '0;
      descriptor_load <= '0;
      target_done <= '0;
    end else if (reserve_done) begin
      assign_count <= assign_count + 1'b1;
      lane_assigned[chosen_lane] <= lane_assigned[chosen_lane] + 1'b1;
      descriptor_load[chosen_lane] <= descriptor_load[chosen_lane] + (LEN_W + 2)'(picked_len);
      target_done[picked_target] <= 1'b1;
    end
    if (resolve_state == R_CHOOSE) begin
      chosen_lane <= best_lane;
      picked_target <= longest;
      picked_len <= longest_len;
      picked_row <= target_row;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_list
    for (genvar t = 0; t < TARGETS_PER_LANE; t++) begin : g_entry
      logic               list_clk;
      logic [ROW_W-1:0]   entry_row;
      logic [LEN_W-1:0]   entry_len;
      logic [LOCAL_W-1:0] entry_local;

      // list entry gate
      // The entry that the reservation will fill is written in every cycle
      // of R_RESERVE, so that the gate's enable does not wait for the grant,
      // which comes late in the cycle through the broadcast request. The state
      // leaves R_RESERVE only on the grant, so the last write is the granted
      // one, and the issue stage reads only entries below lane_assigned.
      clock_gate u_list_gate (
        .clk       (clk),
        .enable    ((resolve_state == R_RESERVE) & (chosen_lane == 2'(l)) & (lane_assigned[l] == 2'(t))),
        .test_mode (test_mode),
        .gated_clk (list_clk)
      );

      always_ff @(posedge list_clk) begin
        entry_row <= picked_row;
        entry_len <= picked_len;
        entry_local <= free_local;
      end

      assign list_row[l][t] = entry_row;
      assign list_len[l][t] = entry_len;
      assign list_local[l][t] = entry_local;
    end
  end

  assign reserve_event = reserve_done;
  assign reserve_index = {chosen_lane, free_local};

  // TARGET READS
  // A target's read is queued when it is reserved, a descriptor ahead of its
  // TARGET command, so that its beats are in the read stream when its lane
  // swaps. The read router holds them until the command has been sent. The
  // reads of a descriptor start once all of its targets are reserved, so that
  // the lanes' chunks interleave from the first.
  assign read_push = reserve_done;
  assign read_push_lane = chosen_lane;
  assign read_push_local = free_local;
  assign read_push_len = picked_len;
  assign read_push_slot = SLOT_W'(lane_assigned[chosen_lane]);
  assign read_push_tag = tag;

  // DESCRIPTOR START
  assign desc_take = resolve_state == R_FINISH;
  assign desc_start = resolve_state == R_FINISH;
  assign desc_start_slot = tag[DESC_SLOT_W-1:0];
  assign desc_start_count = desc_target_count;
  assign desc_start_pivot = desc_pivot_row;
  assign desc_start_base = desc_base;

  // INDEX TABLES
  logic [INDEX_COUNT-1:0] release_select;
  logic [LEN_W-1:0]       index_work [INDEX_COUNT];
  logic [21:0]            index_region [INDEX_COUNT];
  logic [DESC_SLOT_W-1:0] index_desc_slot [INDEX_COUNT];

  // A target's merge work is at least the longer of the target and the pivot,
  // and the lanes are balanced on that rather than on the target alone.
  logic [LEN_W-1:0] target_work;

  assign target_work = (picked_len > desc_pivot_len) ? picked_len : desc_pivot_len;

  // The table fields are written a cycle after the reservation, so that the
  // region's add ends in one register instead of fanning out to every index.
  logic                   table_write;
  logic [INDEX_W-1:0]     table_write_index;
  logic [LEN_W-1:0]       table_work;
  logic [21:0]            table_region;
  logic [DESC_SLOT_W-1:0] table_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= reserve_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_done) begin
      table_write_index <= {chosen_lane, free_local};
      table_work <= target_work;
      table_region <= desc_base + 22'(picked_row);
      table_slot <= tag[DESC_SLOT_W-1:0];
    end
  end

  for (genvar i = 0; i < INDEX_COUNT; i++) begin : g_index
    logic                   load;
    logic                   table_clk;
    logic [LEN_W-1:0]       entry_work;
    logic [21:0]            entry_region;
    logic [DESC_SLOT_W-1:0] entry_desc_slot;

    assign load = reserve_done & ({chosen_lane, free_local} == INDEX_W'(i));
    assign release_select[i] = release_done & (completion_release_index == INDEX_W'(i));
    assign reserved_next[i] = load | (reserved[i] & !release_select[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[i] <= 1'b0;
        commanded[i] <= 1'b0;
      end else begin
        reserved[i] <= reserved_next[i];
        if (target_sent[i]) begin
          commanded[i] <= 1'b1;
        end else if (release_select[i]) begin
          commanded[i] <= 1'b0;
        end
      end
    end

    // index table gate
    clock_gate u_table_gate (
      .clk       (clk),
      .enable    (table_write & (table_write_index == INDEX_W'(i))),
      .test_mode (test_mode),
      .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
      entry_work <= table_work;
      entry_region <= table_region;
      entry_desc_slot <= table_slot;
    end

    assign index_work[i] = entry_work;
    assign index_region[i] = entry_region;
    assign index_desc_slot[i] = entry_desc_slot;
  end

  always_comb begin
    table_desc_slot = '0;
    table_release_region = '0;
    for (int i = 0; i < INDEX_COUNT; i++) begin
      table_desc_slot = table_desc_slot | (index_desc_slot[i] & {DESC_SLOT_W{table_index == INDEX_W'(i)}});
      table_release_region = table_release_region | (index_region[i] & {22{table_index == INDEX_W'(i)}});
    end
  end

  // The region read ports are AND-OR selects, which map far smaller than
  // indexed reads of the whole table.
  for (genvar l = 0; l < LANES; l++) begin : g_region
    always_comb begin
      packer_region[l] = '0;
      reader_region[l] = '0;
      for (int i = 0; i < IN_FLIGHT; i++) begin
        packer_region[l] = packer_region[l] | (index_region[(l << LOCAL_W) + i] & {22{packer_local[l] == LOCAL_W'(i)}});
        reader_region[l] = reader_region[l] | (index_region[(l << LOCAL_W) + i] & {22{reader_local[l] == LOCAL_W'(i)}});
      end
    end
  end

  // OUTSTANDING ENTRIES
  // A release leaves the count a cycle later. Its work is read then from the
  // index table through the sb_index register, which holds the released index
  // in that cycle, so the table read does not follow the completion arbiter.
  logic             removal;
  logic [1:0]       removal_lane;
  logic [LEN_W-1:0] removal_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removal <= 1'b0;
    end else begin
      removal <= release_done;
    end
  end

  assign removal_lane = sb_index[INDEX_W-1 -: 2];

  always_comb begin
    removal_work = '0;
    for (int i = 0; i < INDEX_COUNT; i++) begin
      removal_work = removal_work | (index_work[i] & {LEN_W{sb_index == INDEX_W'(i)}});
    end
  end

  // Both sums are formed ahead of the reservation's grant, which comes late
  // in the cycle through the broadcast request, so that the grant only
  // selects between them.
  for (genvar l = 0; l < LANES; l++) begin : g_outstanding
    logic [OUTSTANDING_W-1:0] removed;
    logic [OUTSTANDING_W-1:0] kept;
    logic [OUTSTANDING_W-1:0] kept_and_added;

    assign removed = (removal & (removal_lane == 2'(l))) ? OUTSTANDING_W'(removal_work) : '0;
    assign kept = outstanding[l] - removed;
    assign kept_and_added = kept + OUTSTANDING_W'(target_work);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[l] <= '0;
      end else if (reserve_done & (chosen_lane == 2'(l))) begin
        outstanding[l] <= kept_and_added;
      end else begin
        outstanding[l] <= kept;
      end
    end
  end

  // ISSUE STAGE
  // The commands of one descriptor go to each lane once its fill pair is free,
  // that is once its out_tag shows the previous tag. The lanes' own out_tag
  // is read here, because it ends in the command registers after one compare.
  logic [TAG_W-1:0]      issue_tag;
  logic [TAG_W-1:0]      issue_previous_tag;   // issue_tag - 1, kept for the lane tag compares
  logic [LANES-1:0][1:0] issue_count;
  logic [LANES-1:0]      header_sent;
  logic [LANES-1:0][1:0] sent_count;
  logic [LANES-1:0]      lane_done;
  logic [LANES-1:0]      send_header;
  logic [LANES-1:0]      send_target;
  logic [LANES-1:0]      capture_here;
  logic [LANES-1:0]      hold_here;

  // PIVOT HOLDS
  // Each header's pivot row goes to every lane as a HOLD, long before its
  // lookup can send a CAPTURE. A lane that holds the row unstarted keeps it
  // back until that CAPTURE, so a pivot named just before its row starts is
  // still captured. The HOLD leaves from registers a cycle after the header,
  // because the descriptor port at the west edge cannot reach the far lanes'
  // command registers in one cycle. Intake takes no word in the two cycles
  // after a header, so the HOLD is in the lanes before the packet's last word.
  // The HOLD carries the tag of the descriptor before, whose rows stay held
  // however late the CAPTURE comes. A rejected packet's row is released
  // instead, by a HOLD with count 1. Any other command to the lane in that
  // cycle goes first, because the port must not reach the issue state, and
  // the HOLD then waits in hold_wait ahead of HEADER and TARGET commands.
  // No header is taken while a HOLD is pending or waits, so none is lost.
  logic [LANES-1:0] hold_wait;
  logic             hold_event;
  logic             hold_pending;
  logic [ROW_W-1:0] hold_row;
  logic [TAG_W-1:0] hold_tag;
  logic             hold_release;

  assign hold_event = header_valid | desc_reject;
  assign hold_busy = hold_pending | (|hold_wait);

  always_ff @(posedge clk) begin
    if (header_valid) begin
      hold_row <= header_row;
      hold_tag <= tag - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      hold_release <= 1'b0;
    end else begin
      hold_pending <= hold_event;
      if (hold_event) begin
        hold_release <= !header_valid;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_issue
    logic [LOCAL_W-1:0] local_index;

    assign lane_done[l] = header_sent[l] & (sent_count[l] == issue_count[l]);
    assign capture_here[l] = capture_request & (capture_lane == 2'(l));
    assign send_header[l] = issue_active & !header_sent[l] & !capture_here[l] & !hold_wait[l]
                          & (lane_out_tag[l] == issue_previous_tag);
    assign send_target[l] = issue_active & header_sent[l] & !lane_done[l] & !capture_here[l] & !hold_wait[l];
    assign hold_here[l] = (hold_wait[l] | hold_pending) & !capture_here[l] & !send_header[l] & !send_target[l];
    assign local_index = list_local[l][sent_count[l]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_sent[l] <= 1'b0;
        sent_count[l] <= '0;
      end else if (resolve_state == R_FINISH) begin
        header_sent[l] <= 1'b0;
        sent_count[l] <= '0;
      end else begin
        if (send_header[l]) begin
          header_sent[l] <= 1'b1;
        end
        if (send_target[l]) begin
          sent_count[l] <= sent_count[l] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_valid[l] <= 1'b0;
        hold_wait[l] <= 1'b0;
      end else begin
        cmd_valid[l] <= send_header[l] | send_target[l] | capture_here[l] | hold_here[l];
        hold_wait[l] <= (hold_pending | hold_wait[l]) & !hold_here[l];
      end
    end

    always_ff @(posedge clk) begin
      if (capture_here[l]) begin
        cmd_op[l] <= CMD_CAPTURE;
        cmd_row[l] <= capture_row;
      end else if (hold_here[l]) begin
        cmd_op[l] <= CMD_HOLD;
        cmd_row[l] <= hold_row;
        cmd_tag[l] <= hold_tag;
        cmd_count[l] <= {1'b0, hold_release};
      end else if (send_header[l]) begin
        cmd_op[l] <= CMD_HEADER;
        cmd_tag[l] <= issue_tag;
        cmd_count[l] <= issue_count[l];
      end else if (send_target[l]) begin
        cmd_op[l] <= CMD_TARGET;
        cmd_tag[l] <= issue_tag;
        cmd_slot[l] <= SLOT_W'(sent_count[l]);
        cmd_row[l] <= list_row[l][sent_count[l]];
        cmd_len[l] <= list_len[l][sent_count[l]];
        cmd_index[l] <= {2'(l), local_index};
      end
    end
  end

  always_comb begin
    target_sent = '0;
    for (int l = 0; l < LANES; l++) begin
      if (send_target[l]) begin
        target_sent[{2'(l), list_local[l][sent_count[l]]}] = 1'b1;
      end
    end
  end

  assign capture_grant = capture_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (resolve_state == R_FINISH) begin
      issue_active <= 1'b1;
    end else if (&lane_done) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_state == R_FINISH) begin
      issue_tag <= tag;
      issue_previous_tag <= tag - 1'b1;
      issue_count <= lane_assigned;
    end
  end

  // ALIGNMENT
  // A lane is aligned when no lane is on an earlier descriptor. Lanes are at
  // most one descriptor apart, so every other lane shows its tag or the next.
  // This reads the lanes' own out_tag, because the lane's planner waits out
  // exactly the two cycles that a swap takes to return on cmd_aligned.
  logic [LANES-1:0] lane_aligned;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_aligned[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        lane_aligned[i] = lane_aligned[i]
                        & ((lane_out_tag[j] == lane_out_tag[i]) | (lane_out_tag[j] == lane_out_tag[i] + 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_aligned <= '0;
    end else begin
      cmd_aligned <= lane_aligned;
    end
  end

  assign busy = (resolve_state != R_IDLE) | issue_active;

  // PROTOCOL CHECKS
  response_expected: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    sb_resp_valid |-> (resolve_state == R_PIVOT_RESPONSE) | (resolve_state == R_TARGET_LOOKUP))
    else $error("dispatch: scoreboard answer without a lookup");

  picked_length: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    reserve_done |-> (picked_len == target_len) & (picked_row == target_row))
    else $error("dispatch: picked length differs from the target's length");

  release_reserved: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    release_done |-> reserved[completion_index])
    else $error("dispatch: RELEASE of an index that is not reserved");

endmodule
