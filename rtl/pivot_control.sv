// Pivot fills in descriptor order (capture, or a memory read) and broadcast starts.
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
  input  logic [LANES-1:0]            lane_capture_valid,
  input  logic [LANES-1:0]            lane_capture_ok,

  // BROADCAST command
  output logic                        broadcast_request,
  output logic                        broadcast_buffer,
  output logic [TAG_W-1:0]            broadcast_tag,
  input  logic                        broadcast_grant,
  input  logic [LANES-1:0][TAG_W-1:0] lane_out_tag,
  input  logic                        sb_bcast_busy,

  // memory pivot reads
  output logic                        pivot_read_valid,
  output logic [21:0]                 pivot_read_region,
  output logic [LEN_W-1:0]            pivot_read_len,
  output logic                        pivot_read_buffer,
  input  logic                        pivot_read_accept,
  input  logic                        memory_fill_done,

  // fill multiplexer
  output logic                        capture_armed,
  output logic                        capture_buffer,
  output logic [TAG_W-1:0]            capture_tag,
  output logic                        direct_ok,
  input  logic                        capture_direct_start,
  input  logic                        capture_end,
  input  logic                        capture_end_empty_error
);

  localparam logic [1:0] JOB_CAPTURE = 2'd1;
  localparam logic [1:0] JOB_WAIT = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // JOB SLOTS
  // The next job waits while the active one owns the fill port. Its CAPTURE
  // is sent only when it becomes active, because an earlier fill must end
  // before a later captured row may appear on the fill port.
  typedef enum logic [2:0] {
    A_CAPTURE_REQUEST,
    A_CAPTURE_ANSWER,
    A_ARMED,
    A_WAIT_RELEASE,
    A_READ_REQUEST,
    A_FILLING
  } phase_t;

  logic               next_valid;
  logic [1:0]         next_kind;
  logic [TAG_W-1:0]   next_tag;
  logic               next_buffer;
  logic [INDEX_W-1:0] next_index;
  logic [ROW_W-1:0]   next_row;
  logic [21:0]        next_region;
  logic [LEN_W-1:0]   next_len;

  logic               active_valid;
  phase_t             active_phase;
  logic [TAG_W-1:0]   active_tag;
  logic               active_buffer;
  logic [INDEX_W-1:0] active_index;
  logic [ROW_W-1:0]   active_row;
  logic [21:0]        active_region;
  logic [LEN_W-1:0]   active_len;

  logic activate;
  logic job_done;
  logic [1:0] active_lane;

  assign job_ready = !next_valid;
  assign activate = next_valid & !active_valid;
  assign active_lane = active_index[INDEX_W-1 -: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (job_push) begin
      next_valid <= 1'b1;
    end else if (activate) begin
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

  // ACTIVE JOB
  phase_t phase_next;

  always_comb begin
    phase_next = active_phase;
    job_done = 1'b0;
    case (active_phase)
      A_CAPTURE_REQUEST: begin
        if (!reserved[active_index]) begin
          phase_next = A_READ_REQUEST;
        end else if (capture_grant) begin
          phase_next = A_CAPTURE_ANSWER;
        end
      end
      A_CAPTURE_ANSWER: begin
        if (capture_end) begin
          job_done = !capture_end_empty_error;
          phase_next = A_WAIT_RELEASE;
        end else if (lane_capture_valid[active_lane]) begin
          phase_next = lane_capture_ok[active_lane] ? A_ARMED : A_WAIT_RELEASE;
        end
      end
      A_ARMED: begin
        if (capture_end) begin
          job_done = !capture_end_empty_error;
          phase_next = A_WAIT_RELEASE;
        end
      end
      A_WAIT_RELEASE: begin
        if (!reserved[active_index]) begin
          phase_next = A_READ_REQUEST;
        end
      end
      A_READ_REQUEST: begin
        if (pivot_read_accept) begin
          phase_next = A_FILLING;
        end
      end
      A_FILLING: begin
        job_done = memory_fill_done;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (activate) begin
      active_valid <= 1'b1;
    end else if (job_done) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      case (next_kind)
        JOB_CAPTURE: active_phase <= A_CAPTURE_REQUEST;
        JOB_WAIT: active_phase <= A_WAIT_RELEASE;
        default: active_phase <= A_READ_REQUEST;
      endcase
      active_tag <= next_tag;
      active_buffer <= next_buffer;
      active_index <= next_index;
      active_row <= next_row;
      active_region <= next_region;
      active_len <= next_len;
    end else begin
      active_phase <= phase_next;
    end
  end

  // CAPTURE REQUEST
  assign capture_request = active_valid & (active_phase == A_CAPTURE_REQUEST)
                         & reserved[active_index] & commanded[active_index];
  assign capture_lane = active_lane;
  assign capture_row = active_row;

  // MEMORY READ
  assign pivot_read_valid = active_valid & (active_phase == A_READ_REQUEST);
  assign pivot_read_region = active_region;
  assign pivot_read_len = active_len;
  assign pivot_read_buffer = active_buffer;

  // FILL PENDING
  // Set by the CLAIM of a new pivot and cleared when its fill ends, so that
  // neither a BROADCAST nor a new CLAIM can use the buffer in between.
  for (genvar b = 0; b < 2; b++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_pending[b] <= 1'b0;
      end else if (broadcast_queue_push & broadcast_queue_fill & (broadcast_queue_buffer == 1'(b))) begin
        fill_pending[b] <= 1'b1;
      end else if (job_done & (active_buffer == 1'(b))) begin
        fill_pending[b] <= 1'b0;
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
  logic [TAG_W-1:0]       previous_tag;

  assign head_buffer = queue_buffer[queue_head];
  assign previous_tag = broadcast_tag - 1'b1;
  assign lanes_ready = (lane_out_tag[0] == previous_tag) & (lane_out_tag[1] == previous_tag)
                     & (lane_out_tag[2] == previous_tag) & (lane_out_tag[3] == previous_tag);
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

  assign broadcast_request = (queue_count != '0) & !fill_pending[head_buffer] & lanes_ready & !sb_bcast_busy;
  assign broadcast_buffer = head_buffer;

  // DIRECT BROADCAST CONDITION
  // A captured row goes straight to the lanes when its descriptor is the next
  // to broadcast and every lane has taken the previous pivot.
  logic capture_phase;

  assign capture_phase = active_valid & ((active_phase == A_CAPTURE_ANSWER) | (active_phase == A_ARMED));
  assign capture_armed = capture_phase;
  assign capture_buffer = active_buffer;
  assign capture_tag = active_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_ok <= 1'b0;
    end else begin
      direct_ok <= capture_phase & (queue_count != '0) & (broadcast_tag == active_tag)
                 & lanes_ready & !sb_bcast_busy & !queue_pop;
    end
  end

  // PROTOCOL CHECKS
  push_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    job_push |-> !next_valid)
    else $error("pivot_control: job pushed into a full slot");

  direct_is_head: assert property (@(posedge clk) disable iff (!rst_n)
    capture_direct_start |-> (queue_count != '0) & (broadcast_tag == active_tag) & !broadcast_grant)
    else $error("pivot_control: direct fill for a descriptor that is not next to broadcast");

endmodule
