// Pivot fills by capture or memory read, the read order they impose, and broadcast starts.
module pivot_control
  import engine_pkg::*;
#(
  localparam int INDEX_COUNT = 1 << INDEX_W
)
(
  input  logic                        clk,
  input  logic                        rst_n,

  // fill jobs from dispatch
  output logic                        job_ready,
  input  logic                        job_push,
  input  logic [1:0]                  job_kind,
  input  logic [TAG_W-1:0]            job_tag,
  input  logic                        job_buffer,
  input  logic [INDEX_W-1:0]          job_index,
  input  logic [ROW_W-1:0]            job_row,
  input  logic [21:0]                 job_region,
  input  logic [LEN_W-1:0]            job_len,

  // broadcast queue, one entry per descriptor in tag order
  output logic                        broadcast_queue_ready,
  input  logic                        broadcast_queue_push,
  input  logic                        broadcast_queue_buffer,
  input  logic                        broadcast_queue_fill,
  output logic [1:0]                  fill_pending,

  // index status
  input  logic [INDEX_COUNT-1:0]      reserved,
  input  logic [INDEX_COUNT-1:0]      commanded,

  // CAPTURE command
  output logic                        capture_request,
  output logic [1:0]                  capture_lane,
  output logic [ROW_W-1:0]            capture_row,
  input  logic                        capture_grant,
  input  logic [LANES-1:0]            lane_capture_valid,   // registered in the band with the fill path
  input  logic [LANES-1:0]            lane_capture_ok,

  // BROADCAST command
  output logic                        broadcast_request,
  output logic                        broadcast_buffer,
  input  logic                        broadcast_grant,
  input  logic [LANES-1:0][TAG_W-1:0] lane_tag,        // the lanes' out_tag, registered in the band
  input  logic                        sb_bcast_busy,

  // memory pivot reads
  output logic                        pivot_read_valid,
  output logic [21:0]                 pivot_read_region,
  output logic [LEN_W-1:0]            pivot_read_len,
  output logic                        pivot_read_buffer,
  input  logic                        pivot_read_accept,
  input  logic                        pivot_read_busy,
  input  logic                        memory_fill_done,
  input  logic                        memory_fill_buffer,

  // read order
  output logic                        open_valid,
  output logic [TAG_W-1:0]            open_tag,
  output logic                        pivot_hold,
  output logic [INDEX_COUNT-1:0]      index_named,     // indexes whose release a pivot job waits for

  // fill multiplexer
  output logic [LANES-1:0]            capture_select,  // one-hot lane of an answered or armed capture
  output logic                        capture_buffer,
  output logic                        direct_ok,
  input  logic                        capture_direct_start,
  input  logic                        capture_end,
  input  logic                        capture_end_empty_error,

  // fill port
  input  logic                        fill_valid,
  input  logic                        fill_empty,
  input  logic                        fill_buffer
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
  localparam int QUEUE_DEPTH = 4;

  // NEXT JOB
  // Captures and memory reads run in two engines, so that a memory pivot is
  // read while an earlier captured row is still on its way. Their fills
  // interleave on the fill port, each into its own staging buffer.
  logic               next_valid;
  logic [1:0]         next_kind;
  logic [TAG_W-1:0]   next_tag;
  logic               next_buffer;
  logic [INDEX_W-1:0] next_index;
  logic [ROW_W-1:0]   next_row;
  logic [21:0]        next_region;
  logic [LEN_W-1:0]   next_len;
  logic               next_capture;
  logic               capture_start;
  logic               memory_start;

  logic               capture_valid;
  logic               memory_valid;

  assign job_ready = !next_valid;
  assign next_capture = next_kind == JOB_CAPTURE;
  assign capture_start = next_valid & next_capture & !capture_valid;
  assign memory_start = next_valid & !next_capture & !memory_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (job_push) begin
      next_valid <= 1'b1;
    end else if (capture_start | memory_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      next_kind <= job_kind;
      next_tag <= job_tag;
      next_buffer <= job_buffer;
      next_index <= job_index;
      next_row <= job_row;
      next_region <= job_region;
      next_len <= job_len;
    end
  end

  // READ PORT
  // A capture that falls back to a read goes first. The engine whose read the
  // request unit is still cutting into chunks is remembered, because those
  // chunks are not yet ahead of later target reads.
  logic capture_reading;
  logic memory_reading;
  logic capture_read_grant;
  logic memory_read_grant;
  logic chunks_for_capture;

  assign pivot_read_valid = capture_reading | memory_reading;
  assign capture_read_grant = pivot_read_accept & capture_reading;
  assign memory_read_grant = pivot_read_accept & !capture_reading;

  always_ff @(posedge clk) begin
    if (pivot_read_accept) begin
      chunks_for_capture <= capture_reading;
    end
  end

  // INDEX FLAGS
  // Each engine reads the flags of its own row from registers loaded with the
  // index it holds in the next cycle, because the index table is far away in
  // dispatch. A flag that changes reaches an engine a cycle late. That delays
  // a capture or a read by the cycle, or sends a CAPTURE for a row released
  // in that cycle, which its lane refuses, so the pivot is read from memory.
  logic               c_reserved;
  logic               c_commanded;
  logic               m_reserved;
  logic [INDEX_W-1:0] c_index_next;
  logic [INDEX_W-1:0] m_index_next;

  // CAPTURE ENGINE
  typedef enum logic [2:0] {
    C_REQUEST,
    C_ANSWER,
    C_ARMED,
    C_WAIT_RELEASE,
    C_READ_REQUEST,
    C_FILLING
  } capture_phase_t;

  capture_phase_t     c_phase;
  capture_phase_t     c_phase_next;
  logic [TAG_W-1:0]   c_tag;
  logic               c_buffer;
  logic [INDEX_W-1:0] c_index;
  logic [ROW_W-1:0]   c_row;
  logic [21:0]        c_region;
  logic [LEN_W-1:0]   c_len;
  logic [1:0]         c_lane;
  logic               c_finish;
  logic               c_done;

  assign c_lane = c_index[INDEX_W-1 -: 2];
  assign capture_reading = capture_valid & (c_phase == C_READ_REQUEST);

  always_comb begin
    c_phase_next = c_phase;
    c_finish = 1'b0;
    case (c_phase)
      C_REQUEST: begin
        if (!c_reserved) begin
          c_phase_next = C_READ_REQUEST;
        end else if (capture_grant) begin
          c_phase_next = C_ANSWER;
        end
      end
      C_ANSWER: begin
        if (capture_end) begin
          c_finish = !capture_end_empty_error;
          c_phase_next = C_WAIT_RELEASE;
        end else if (lane_capture_valid[c_lane]) begin
          c_phase_next = lane_capture_ok[c_lane] ? C_ARMED : C_WAIT_RELEASE;
        end
      end
      C_ARMED: begin
        if (capture_end) begin
          c_finish = !capture_end_empty_error;
          c_phase_next = C_WAIT_RELEASE;
        end
      end
      C_WAIT_RELEASE: begin
        if (!c_reserved) begin
          c_phase_next = C_READ_REQUEST;
        end
      end
      C_READ_REQUEST: begin
        if (capture_read_grant) begin
          c_phase_next = C_FILLING;
        end
      end
      default: begin
        c_finish = memory_fill_done & (memory_fill_buffer == c_buffer);
      end
    endcase
  end

  // The phase has no reset, so an idle engine's phase decides nothing.
  assign c_done = capture_valid & c_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (capture_start) begin
      capture_valid <= 1'b1;
    end else if (c_done) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      c_phase <= C_REQUEST;
      c_tag <= next_tag;
      c_buffer <= next_buffer;
      c_index <= next_index;
      c_row <= next_row;
      c_region <= next_region;
      c_len <= next_len;
    end else begin
      c_phase <= c_phase_next;
    end
  end

  // MEMORY ENGINE
  typedef enum logic [1:0] {
    M_WAIT_RELEASE,
    M_READ_REQUEST,
    M_FILLING
  } memory_phase_t;

  memory_phase_t      m_phase;
  memory_phase_t      m_phase_next;
  logic [TAG_W-1:0]   m_tag;
  logic               m_buffer;
  logic [INDEX_W-1:0] m_index;
  logic [21:0]        m_region;
  logic [LEN_W-1:0]   m_len;
  logic               m_finish;
  logic               m_done;

  assign memory_reading = memory_valid & (m_phase == M_READ_REQUEST);

  always_comb begin
    m_phase_next = m_phase;
    m_finish = 1'b0;
    case (m_phase)
      M_WAIT_RELEASE: begin
        if (!m_reserved) begin
          m_phase_next = M_READ_REQUEST;
        end
      end
      M_READ_REQUEST: begin
        if (memory_read_grant) begin
          m_phase_next = M_FILLING;
        end
      end
      default: begin
        m_finish = memory_fill_done & (memory_fill_buffer == m_buffer);
      end
    endcase
  end

  assign m_done = memory_valid & m_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else if (memory_start) begin
      memory_valid <= 1'b1;
    end else if (m_done) begin
      memory_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_start) begin
      m_phase <= (next_kind == JOB_WAIT) ? M_WAIT_RELEASE : M_READ_REQUEST;
      m_tag <= next_tag;
      m_buffer <= next_buffer;
      m_index <= next_index;
      m_region <= next_region;
      m_len <= next_len;
    end else begin
      m_phase <= m_phase_next;
    end
  end

  // INDEX FLAG REGISTERS
  assign c_index_next = capture_start ? next_index : c_index;
  assign m_index_next = memory_start ? next_index : m_index;

  always_ff @(posedge clk) begin
    c_reserved <= reserved[c_index_next];
    c_commanded <= commanded[c_index_next];
    m_reserved <= reserved[m_index_next];
  end

  // NAMED INDEXES
  // A pivot job that names a row in flight waits for that row's release.
  // Dispatch reserves none of these indexes, because a target that took one
  // after the release would hold the job back behind a row that cannot be
  // merged before the job's own pivot is broadcast.
  always_comb begin
    index_named = '0;
    if (next_valid & (next_kind != JOB_MEMORY)) begin
      index_named[next_index] = 1'b1;
    end
    if (capture_valid & ((c_phase == C_REQUEST) | (c_phase == C_ANSWER) | (c_phase == C_ARMED)
                         | (c_phase == C_WAIT_RELEASE))) begin
      index_named[c_index] = 1'b1;
    end
    if (memory_valid & (m_phase == M_WAIT_RELEASE)) begin
      index_named[m_index] = 1'b1;
    end
  end

  // CAPTURE REQUEST
  assign capture_request = capture_valid & (c_phase == C_REQUEST) & c_reserved & c_commanded;
  assign capture_lane = c_lane;
  assign capture_row = c_row;

  // MEMORY READ
  assign pivot_read_region = capture_reading ? c_region : m_region;
  assign pivot_read_len = capture_reading ? c_len : m_len;
  assign pivot_read_buffer = capture_reading ? c_buffer : m_buffer;

  // OPEN PIVOT
  // The oldest pivot that may still be read from memory and whose read is not
  // yet cut into chunks: a job still waiting, a capture that can still fall
  // back to a read, or a read in progress. Target reads of later descriptors
  // wait for it (see the read request unit).
  logic c_open;
  logic m_open;
  logic capture_older;
  logic [TAG_W-1:0] tag_gap;

  assign c_open = capture_valid & ((c_phase != C_FILLING) | (pivot_read_busy & chunks_for_capture));
  assign m_open = memory_valid & ((m_phase != M_FILLING) | (pivot_read_busy & !chunks_for_capture));
  assign tag_gap = m_tag - c_tag;
  assign capture_older = !tag_gap[TAG_W-1];

  always_comb begin
    open_valid = 1'b1;
    open_tag = next_tag;
    if (c_open & (!m_open | capture_older)) begin
      open_tag = c_tag;
    end else if (m_open) begin
      open_tag = m_tag;
    end else if (!next_valid) begin
      open_valid = 1'b0;
    end
  end

  // PIVOT READ HOLD
  // An armed capture takes the fill port while its row is emitted, and memory
  // pivot beats that arrive then wait in the read router and stop the read
  // stream. A later pivot's read therefore waits for the capture to end. An
  // earlier pivot's read never waits, because the capture needs it.
  // The hold is a register formed from the next capture phase and the next
  // reader tag, because it reaches the chunk pick of the read request unit.
  logic [TAG_W-1:0] reader_gap;
  logic             chunks_for_capture_next;
  logic [TAG_W-1:0] m_tag_next;
  logic [TAG_W-1:0] reader_gap_next;

  assign reader_gap = (chunks_for_capture ? c_tag : m_tag) - c_tag;
  assign chunks_for_capture_next = pivot_read_accept ? capture_reading : chunks_for_capture;
  assign m_tag_next = memory_start ? next_tag : m_tag;
  assign reader_gap_next = (chunks_for_capture_next ? c_tag : m_tag_next) - c_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_hold <= 1'b0;
    end else begin
      pivot_hold <= capture_valid & ((c_phase_next == C_ANSWER) | (c_phase_next == C_ARMED))
                  & (reader_gap_next != '0) & !reader_gap_next[TAG_W-1];
    end
  end

  pivot_hold_phase: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    pivot_hold == (capture_valid & ((c_phase == C_ANSWER) | (c_phase == C_ARMED))
                   & (reader_gap != '0) & !reader_gap[TAG_W-1]))
    else $error("pivot_control: pivot read hold does not follow the capture phase");

  // FILL PENDING
  // Set by the CLAIM of a new pivot and cleared when its fill ends, so that
  // no new CLAIM can use the buffer in between. A BROADCAST may start once
  // the fill has written its first entry, because the broadcast unit waits
  // for entries not yet written, and a fill with an entry is never dropped.
  logic [1:0] fill_started;

  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic done_here;

    assign done_here = (c_done & (c_buffer == 1'(b))) | (m_done & (m_buffer == 1'(b)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_pending[b] <= 1'b0;
      end else if (broadcast_queue_push & broadcast_queue_fill & (broadcast_queue_buffer == 1'(b))) begin
        fill_pending[b] <= 1'b1;
      end else if (done_here) begin
        fill_pending[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_started[b] <= 1'b0;
      end else if (broadcast_queue_push & broadcast_queue_fill & (broadcast_queue_buffer == 1'(b))) begin
        fill_started[b] <= 1'b0;
      end else if (fill_valid & !fill_empty & (fill_buffer == 1'(b))) begin
        fill_started[b] <= 1'b1;
      end
    end
  end

  // BROADCAST QUEUE
  logic [QUEUE_DEPTH-1:0] queue_buffer;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  logic                   head_buffer;
  logic                   lanes_ready;
  logic [TAG_W-1:0]       broadcast_tag;   // descriptor that broadcasts next
  logic [TAG_W-1:0]       previous_tag;

  // The lane tags come a cycle late from the band's register. That is safe,
  // because a lane that shows the previous tag keeps it until this pivot has
  // been broadcast, so lanes_ready never reads 1 for a lane that has moved on.
  assign head_buffer = queue_buffer[queue_head];
  assign previous_tag = broadcast_tag - 1'b1;
  assign lanes_ready = (lane_tag[0] == previous_tag) & (lane_tag[1] == previous_tag)
                     & (lane_tag[2] == previous_tag) & (lane_tag[3] == previous_tag);
  assign broadcast_queue_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_pop = broadcast_grant | capture_direct_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      broadcast_tag <= '0;
    end else begin
      if (broadcast_queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
        broadcast_tag <= broadcast_tag + 1'b1;
      end
      queue_count <= queue_count + 3'(broadcast_queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_queue_push) begin
      queue_buffer[queue_tail] <= broadcast_queue_buffer;
    end
  end

  assign broadcast_request = (queue_count != '0) & (!fill_pending[head_buffer] | fill_started[head_buffer])
                           & lanes_ready & !sb_bcast_busy;
  assign broadcast_buffer = head_buffer;

  // DIRECT BROADCAST CONDITION
  // A captured row goes straight to the lanes when its descriptor is the next
  // to broadcast and every lane has taken the previous pivot.
  logic capture_phase;

  assign capture_phase = capture_valid & ((c_phase == C_ANSWER) | (c_phase == C_ARMED));

  // The fill multiplexer's lane select is a one-hot register formed from the
  // next capture phase, because it fans out over every lane output bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_select <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        capture_select[l] <= capture_valid & ((c_phase_next == C_ANSWER) | (c_phase_next == C_ARMED))
                           & (c_lane == 2'(l));
      end
    end
  end

  capture_select_phase: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    capture_select == (capture_phase ? LANES'(1) << c_lane : '0))
    else $error("pivot_control: fill select does not follow the capture phase");

  assign capture_buffer = c_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_ok <= 1'b0;
    end else begin
      direct_ok <= capture_phase & (queue_count != '0) & (broadcast_tag == c_tag)
                 & lanes_ready & !sb_bcast_busy & !queue_pop;
    end
  end

  // PROTOCOL CHECKS
  push_when_ready: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    job_push |-> !next_valid)
    else $error("pivot_control: job pushed into a full slot");

  direct_is_head: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    capture_direct_start |-> (queue_count != '0) & (broadcast_tag == c_tag) & !broadcast_grant)
    else $error("pivot_control: direct fill for a descriptor that is not next to broadcast");

  separate_buffers: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    capture_valid & memory_valid |-> c_buffer != m_buffer)
    else $error("pivot_control: capture and memory read fill one staging buffer");

endmodule
