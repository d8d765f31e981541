// Row completion with scoreboard state updates, releases, descriptor accounting and events.
module completion
  import engine_pkg::*;
#(
  localparam int INDEX_COUNT = 1 << INDEX_W,
  localparam int DESC_SLOTS = 4,
  localparam int DESC_SLOT_W = 2
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // lane outputs
  input  logic [LANES-1:0]              lane_out_valid,
  input  logic [LANES-1:0]              lane_out_eor,
  input  logic [LANES-1:0]              lane_out_first,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_out_index,

  // target loaded
  input  logic                          resident_valid,
  input  logic [1:0]                    resident_lane,
  input  logic [LOCAL_W-1:0]            resident_local,

  // new reservation
  input  logic                          reserve_event,
  input  logic [INDEX_W-1:0]            reserve_index,

  // finished rows
  input  logic [LANES-1:0]              release_valid,
  input  logic [LANES-1:0][LOCAL_W-1:0] release_local,
  input  logic [LANES-1:0][1:0]         release_error,
  input  logic [LANES-1:0][LEN_W-1:0]   release_length,
  output logic [LANES-1:0]              release_pop,

  // scoreboard commands
  output logic                          completion_request,
  output logic [2:0]                    completion_op,
  output logic [INDEX_W-1:0]            completion_index,
  output logic [INDEX_W-1:0]            completion_release_index,
  output logic [1:0]                    completion_state,
  input  logic                          completion_free,

  // index table
  output logic [INDEX_W-1:0]            table_index,
  input  logic [DESC_SLOT_W-1:0]        table_desc_slot,
  input  logic [21:0]                   table_release_region,

  // descriptors in flight
  input  logic                          desc_start,
  input  logic [DESC_SLOT_W-1:0]        desc_start_slot,
  input  logic [3:0]                    desc_start_count,
  input  logic [ROW_W-1:0]              desc_start_pivot,
  input  logic [21:0]                   desc_start_base,
  output logic [DESC_SLOTS-1:0]         desc_slot_busy,

  // rejected descriptors
  input  logic                          reject_valid,
  input  logic [ROW_W-1:0]              reject_row,

  // events
  output logic                          event_valid,
  output logic [31:0]                   event_data,
  output logic                          count_desc_done,
  output logic                          count_row_done,
  output logic                          count_rejected,
  output logic                          count_lead,
  output logic                          count_overflow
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

  localparam logic [3:0] EVENT_ROW_DONE = 4'd1;
  localparam logic [3:0] EVENT_ROW_ERROR = 4'd2;
  localparam logic [3:0] EVENT_REJECTED = 4'd3;
  localparam logic [3:0] EVENT_DESC_DONE = 4'd4;

  // STATE UPDATES
  // Each index keeps the latest state it reached. States not yet sent are
  // merged, so a busy command port sends only the newest one.
  logic [INDEX_COUNT-1:0] dirty;
  logic [1:0]             pending_state [INDEX_COUNT];
  logic [INDEX_W-1:0]     state_index;
  logic                   state_found;
  logic                   state_sent;
  logic                   release_sent;
  logic [INDEX_W-1:0]     release_index;

  // Each index is decoded once, so every entry needs only AND gates.
  logic [INDEX_COUNT-1:0] reserve_select;
  logic [INDEX_COUNT-1:0] release_select;
  logic [INDEX_COUNT-1:0] state_select;
  logic [INDEX_COUNT-1:0] writing;
  logic [INDEX_COUNT-1:0] emitting;
  logic [INDEX_COUNT-1:0] resident;

  always_comb begin
    reserve_select = '0;
    release_select = '0;
    writing = '0;
    emitting = '0;
    resident = '0;
    reserve_select[reserve_index] = reserve_event;
    release_select[release_index] = release_sent;
    resident[{resident_lane, resident_local}] = resident_valid;
    for (int l = 0; l < LANES; l++) begin
      writing[{2'(l), lane_out_index[l][LOCAL_W-1:0]}] = lane_out_eor[l];
      emitting[{2'(l), lane_out_index[l][LOCAL_W-1:0]}] = (lane_out_valid[l] | lane_out_eor[l]) & lane_out_first[l];
    end
  end

  for (genvar i = 0; i < INDEX_COUNT; i++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dirty[i] <= 1'b0;
      end else if (writing[i] | emitting[i] | resident[i]) begin
        dirty[i] <= 1'b1;
      end else if (reserve_select[i] | release_select[i] | state_select[i]) begin
        dirty[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (writing[i]) begin
        pending_state[i] <= STATE_WRITING;
      end else if (emitting[i]) begin
        pending_state[i] <= STATE_EMITTING;
      end else if (resident[i]) begin
        pending_state[i] <= STATE_RESIDENT;
      end
    end
  end

  // The lowest dirty index is found as a one-hot vector, which clears its
  // dirty bit and selects its state directly, and is encoded only for the
  // command port.
  logic [INDEX_COUNT-1:0] state_first;

  always_comb begin
    logic lower;
    lower = 1'b0;
    state_index = '0;
    for (int i = 0; i < INDEX_COUNT; i++) begin
      state_first[i] = dirty[i] & !lower;
      lower = lower | dirty[i];
      state_index = state_index | (INDEX_W'(i) & {INDEX_W{state_first[i]}});
    end
    state_found = lower;
    state_select = state_first & {INDEX_COUNT{state_sent}};
  end

  // RELEASE CHOICE
  logic [1:0] pointer;
  logic [1:0] release_lane;
  logic       release_found;
  logic       desc_done_pending;
  logic       reject_pending;
  logic       release_allowed;

  always_comb begin
    release_lane = '0;
    release_found = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = pointer + 2'(step);
      if (release_valid[candidate]) begin
        release_lane = candidate;
        release_found = 1'b1;
      end
    end
  end

  // A release is accounted in the cycle after it is sent, where its event
  // takes the event register. Releases are at least two cycles apart and wait
  // while another event is pending, so that no two events meet.
  logic               accounting;
  logic [1:0]         accounted_error;
  logic [LEN_W-1:0]   accounted_length;
  logic [21:0]        accounted_region;
  logic [DESC_SLOT_W-1:0] accounted_slot;

  // The three conditions that hold a release back are kept as one register,
  // formed from their next values, because the release decision fans out
  // to the index tables of completion and dispatch.
  logic release_blocked;

  assign release_allowed = release_found & !release_blocked;
  assign release_index = {release_lane, release_local[release_lane]};

  assign completion_request = release_allowed | state_found;
  assign completion_op = release_allowed ? SB_RELEASE : SB_STATE;
  assign completion_index = release_allowed ? release_index : state_index;
  assign completion_release_index = release_index;
  always_comb begin
    completion_state = '0;
    for (int i = 0; i < INDEX_COUNT; i++) begin
      completion_state = completion_state | (pending_state[i] & {2{state_first[i]}});
    end
  end

  // The grant is formed here from the port's free flag, so that the command
  // leaves for dispatch without its grant coming back the same way.
  assign release_sent = completion_free & release_allowed;
  assign state_sent = completion_free & !release_allowed & state_found;

  // The pop leaves for the write packer from a register, a cycle after the
  // release is sent. The accounting cycle keeps the next release back until
  // then, so the stale head of that queue is never chosen again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pop <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        release_pop[l] <= release_sent & (release_lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      accounting <= 1'b0;
    end else begin
      accounting <= release_sent;
      if (release_sent) begin
        pointer <= release_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_sent) begin
      accounted_error <= release_error[release_lane];
      accounted_length <= release_length[release_lane];
      accounted_region <= table_release_region;
      accounted_slot <= table_desc_slot;
    end
  end

  // DESCRIPTORS IN FLIGHT
  logic [3:0]             remaining [DESC_SLOTS];
  logic [ROW_W-1:0]       desc_pivot [DESC_SLOTS];
  logic [21:0]            desc_base [DESC_SLOTS];
  logic [DESC_SLOT_W-1:0] release_slot;
  logic                   desc_finished;
  logic [ROW_W-1:0]       done_pivot;

  logic [3:0]       slot_remaining;
  logic [ROW_W-1:0] slot_pivot;
  logic [21:0]      slot_base;

  // The descriptor slot is looked up while the release is sent, so that the
  // accounting cycle starts from a register.
  assign table_index = release_index;
  assign release_slot = accounted_slot;

  always_comb begin
    slot_remaining = '0;
    slot_pivot = '0;
    slot_base = '0;
    for (int s = 0; s < DESC_SLOTS; s++) begin
      slot_remaining = slot_remaining | (remaining[s] & {4{release_slot == DESC_SLOT_W'(s)}});
      slot_pivot = slot_pivot | (desc_pivot[s] & {ROW_W{release_slot == DESC_SLOT_W'(s)}});
      slot_base = slot_base | (desc_base[s] & {22{release_slot == DESC_SLOT_W'(s)}});
    end
  end

  assign desc_finished = accounting & (slot_remaining == 4'd1);

  for (genvar s = 0; s < DESC_SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_slot_busy[s] <= 1'b0;
      end else if (desc_start & (desc_start_slot == DESC_SLOT_W'(s))) begin
        desc_slot_busy[s] <= 1'b1;
      end else if (desc_finished & (release_slot == DESC_SLOT_W'(s))) begin
        desc_slot_busy[s] <= 1'b0;
      end
    end

    logic             slot_clk;
    logic [ROW_W-1:0] pivot;
    logic [21:0]      base;

    always_ff @(posedge clk) begin
      if (desc_start & (desc_start_slot == DESC_SLOT_W'(s))) begin
        remaining[s] <= desc_start_count;
      end else if (accounting & (release_slot == DESC_SLOT_W'(s))) begin
        remaining[s] <= remaining[s] - 1'b1;
      end
    end

    // descriptor slot gate
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (desc_start & (desc_start_slot == DESC_SLOT_W'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pivot <= desc_start_pivot;
      base <= desc_start_base;
    end

    assign desc_pivot[s] = pivot;
    assign desc_base[s] = base;
  end

  // EVENTS
  logic [ROW_W-1:0] release_row;
  logic [21:0]      row_offset;
  logic [1:0]       error;
  logic [ROW_W-1:0] pending_reject_row;

  assign row_offset = accounted_region - slot_base;
  assign release_row = row_offset[ROW_W-1:0];
  assign error = accounted_error;

  logic reject_pending_next;

  assign reject_pending_next = reject_valid | (reject_pending & (accounting | desc_done_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done_pending <= 1'b0;
      reject_pending <= 1'b0;
      release_blocked <= 1'b0;
    end else begin
      desc_done_pending <= desc_finished;
      reject_pending <= reject_pending_next;
      release_blocked <= release_sent | desc_finished | reject_pending_next;
    end
  end

  blocked_register: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    release_blocked == (accounting | desc_done_pending | reject_pending))
    else $error("completion: release hold register differs from its conditions");

  always_ff @(posedge clk) begin
    if (desc_finished) begin
      done_pivot <= slot_pivot;
    end
    if (reject_valid) begin
      pending_reject_row <= reject_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= accounting | desc_done_pending | reject_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (accounting) begin
      if (error == ERROR_NONE) begin
        event_data <= {EVENT_ROW_DONE, accounted_length, release_row};
      end else begin
        event_data <= {EVENT_ROW_ERROR, 6'b0, error - 1'b1, release_row};
      end
    end else if (desc_done_pending) begin
      event_data <= {EVENT_DESC_DONE, 8'b0, done_pivot};
    end else if (reject_pending) begin
      event_data <= {EVENT_REJECTED, 8'b0, pending_reject_row};
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_desc_done <= 1'b0;
      count_row_done <= 1'b0;
      count_rejected <= 1'b0;
      count_lead <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_desc_done <= desc_finished;
      count_row_done <= accounting;
      count_rejected <= reject_valid;
      count_lead <= accounting & (error == ERROR_LEAD);
      count_overflow <= accounting & (error == ERROR_OVERFLOW);
    end
  end

  // PROTOCOL CHECKS
  release_in_flight: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    accounting |-> desc_slot_busy[release_slot] & (slot_remaining != '0))
    else $error("completion: release for a descriptor that is not in flight");

endmodule
