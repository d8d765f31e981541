// Row-update engine with four lanes, the pivot partition, and the memory, descriptor and control interfaces.
module row_update_engine
  import engine_pkg::*;
#(
  localparam int INDEX_COUNT = 1 << INDEX_W,
  localparam int DESC_SLOTS = 4,
  localparam int DESC_SLOT_W = 2
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // row reads
  output logic         row_rreq_valid,
  input  logic         row_rreq_ready,
  output logic [31:0]  row_rreq_addr,
  output logic [1:0]   row_rreq_beats,
  input  logic         row_rdata_valid,
  output logic         row_rdata_ready,
  input  logic [255:0] row_rdata_data,
  input  logic         row_rdata_last,

  // row writes
  output logic         row_wr_valid,
  input  logic         row_wr_ready,
  output logic [31:0]  row_wr_addr,
  output logic [255:0] row_wr_data,
  output logic [4:0]   row_wr_mask,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         desc_last,

  // control registers
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // trace
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [31:0]  trace_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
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

  // RESETS
  // Each partition gets the synchronized reset through one register of its own.
  logic             core_rst_n;
  logic             axi_core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             pivot_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_core_rst_n)
  );

  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{core_rst_n}};
    pivot_rst_n <= core_rst_n;
  end

  // SCAN
  // The top's own chains use bits 10 to 12 and are stitched after synthesis.
  // The partitions' chains meet the west edge's test ports only while scan_en
  // is high, so that no functional path runs from a far lane's chain across
  // the band to those ports.
  logic [9:0] partition_scan_in;
  logic [9:0] partition_scan_out;

  assign partition_scan_in = scan_in[9:0] & {10{scan_en}};
  assign scan_out[9:0] = partition_scan_out & {10{scan_en}};
  assign scan_out[12:10] = '0;

  // LANE SIGNALS
  logic [LANES-1:0]                 cmd_valid;
  logic [LANES-1:0][1:0]            cmd_op;
  logic [LANES-1:0][TAG_W-1:0]      cmd_tag;
  logic [LANES-1:0][1:0]            cmd_count;
  logic [LANES-1:0][SLOT_W-1:0]     cmd_slot;
  logic [LANES-1:0][ROW_W-1:0]      cmd_row;
  logic [LANES-1:0][LEN_W-1:0]      cmd_len;
  logic [LANES-1:0][INDEX_W-1:0]    cmd_index;
  logic [LANES-1:0]                 cmd_aligned;
  logic [LANES-1:0]                 cmd_credit;
  logic [LANES-1:0]                 load_valid;
  logic [BEAT_W-1:0]                load_data;
  logic [SLOT_W-1:0]                load_slot;
  logic                             load_last;
  logic [LANES-1:0]                 load_credit;
  logic [LANES-1:0]                 lane_out_valid;
  logic [LANES-1:0][ENTRY_W-1:0]    lane_out_entry;
  logic [LANES-1:0]                 lane_out_eor;
  logic [LANES-1:0][LEN_W-1:0]      lane_out_len;
  logic [LANES-1:0][1:0]            lane_out_error;
  logic [LANES-1:0][ROW_W-1:0]      lane_out_row;
  logic [LANES-1:0][INDEX_W-1:0]    lane_out_index;
  logic [LANES-1:0]                 lane_out_fwd;
  logic [LANES-1:0]                 lane_out_first;
  logic [LANES-1:0][TAG_W-1:0]      lane_out_tag;
  logic [LANES-1:0]                 lane_capture_valid;
  logic [LANES-1:0]                 lane_capture_ok;

  // lane outputs registered in the band
  logic [LANES-1:0]                 fill_lane_valid;
  logic [LANES-1:0][ENTRY_W-1:0]    fill_lane_entry;
  logic [LANES-1:0]                 fill_lane_eor;
  logic [LANES-1:0][1:0]            fill_lane_error;
  logic [LANES-1:0]                 fill_lane_fwd;
  logic [LANES-1:0]                 fill_lane_first;
  logic [LANES-1:0]                 answer_valid;
  logic [LANES-1:0]                 answer_ok;
  logic [LANES-1:0][TAG_W-1:0]      lane_tag;

  // PIVOT SIGNALS
  logic               fill_valid;
  logic [ENTRY_W-1:0] fill_entry;
  logic               fill_last;
  logic               fill_empty;
  logic               fill_buffer;
  logic               fill_direct;
  logic               sb_valid;
  logic [2:0]         sb_op;
  logic [ROW_W-1:0]   sb_row;
  logic [INDEX_W-1:0] sb_index;
  logic [1:0]         sb_state;
  logic               sb_buffer;
  logic               sb_resp_valid;
  logic               sb_resp_hit;
  logic [INDEX_W-1:0] sb_resp_index;
  logic [1:0]         sb_resp_state;
  logic [1:0]         sb_buffer_free;
  logic               sb_bcast_busy;
  logic               pivot_valid;
  logic [ENTRY_W-1:0] pivot_entry;
  logic               pivot_last;
  logic               pivot_recip_valid;
  logic [VALUE_W-1:0] pivot_recip;
  logic               pivot_error;
  logic               pivot_error_event;

  // LANES
  lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[1:0]),
    .scan_out          (partition_scan_out[1:0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_op            (cmd_op[0]),
    .cmd_tag           (cmd_tag[0]),
    .cmd_count         (cmd_count[0]),
    .cmd_slot          (cmd_slot[0]),
    .cmd_row           (cmd_row[0]),
    .cmd_len           (cmd_len[0]),
    .cmd_index         (cmd_index[0]),
    .cmd_aligned       (cmd_aligned[0]),
    .cmd_credit        (cmd_credit[0]),
    .load_valid        (load_valid[0]),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (lane_out_valid[0]),
    .out_entry         (lane_out_entry[0]),
    .out_eor           (lane_out_eor[0]),
    .out_len           (lane_out_len[0]),
    .out_error         (lane_out_error[0]),
    .out_row           (lane_out_row[0]),
    .out_index         (lane_out_index[0]),
    .out_fwd           (lane_out_fwd[0]),
    .out_first         (lane_out_first[0]),
    .out_tag           (lane_out_tag[0]),
    .out_capture_valid (lane_capture_valid[0]),
    .out_capture_ok    (lane_capture_ok[0]),
    .load_credit       (load_credit[0])
  );

  lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[3:2]),
    .scan_out          (partition_scan_out[3:2]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_op            (cmd_op[1]),
    .cmd_tag           (cmd_tag[1]),
    .cmd_count         (cmd_count[1]),
    .cmd_slot          (cmd_slot[1]),
    .cmd_row           (cmd_row[1]),
    .cmd_len           (cmd_len[1]),
    .cmd_index         (cmd_index[1]),
    .cmd_aligned       (cmd_aligned[1]),
    .cmd_credit        (cmd_credit[1]),
    .load_valid        (load_valid[1]),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (lane_out_valid[1]),
    .out_entry         (lane_out_entry[1]),
    .out_eor           (lane_out_eor[1]),
    .out_len           (lane_out_len[1]),
    .out_error         (lane_out_error[1]),
    .out_row           (lane_out_row[1]),
    .out_index         (lane_out_index[1]),
    .out_fwd           (lane_out_fwd[1]),
    .out_first         (lane_out_first[1]),
    .out_tag           (lane_out_tag[1]),
    .out_capture_valid (lane_capture_valid[1]),
    .out_capture_ok    (lane_capture_ok[1]),
    .load_credit       (load_credit[1])
  );

  lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[5:4]),
    .scan_out          (partition_scan_out[5:4]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_op            (cmd_op[2]),
    .cmd_tag           (cmd_tag[2]),
    .cmd_count         (cmd_count[2]),
    .cmd_slot          (cmd_slot[2]),
    .cmd_row           (cmd_row[2]),
    .cmd_len           (cmd_len[2]),
    .cmd_index         (cmd_index[2]),
    .cmd_aligned       (cmd_aligned[2]),
    .cmd_credit        (cmd_credit[2]),
    .load_valid        (load_valid[2]),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (lane_out_valid[2]),
    .out_entry         (lane_out_entry[2]),
    .out_eor           (lane_out_eor[2]),
    .out_len           (lane_out_len[2]),
    .out_error         (lane_out_error[2]),
    .out_row           (lane_out_row[2]),
    .out_index         (lane_out_index[2]),
    .out_fwd           (lane_out_fwd[2]),
    .out_first         (lane_out_first[2]),
    .out_tag           (lane_out_tag[2]),
    .out_capture_valid (lane_capture_valid[2]),
    .out_capture_ok    (lane_capture_ok[2]),
    .load_credit       (load_credit[2])
  );

  lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[7:6]),
    .scan_out          (partition_scan_out[7:6]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_op            (cmd_op[3]),
    .cmd_tag           (cmd_tag[3]),
    .cmd_count         (cmd_count[3]),
    .cmd_slot          (cmd_slot[3]),
    .cmd_row           (cmd_row[3]),
    .cmd_len           (cmd_len[3]),
    .cmd_index         (cmd_index[3]),
    .cmd_aligned       (cmd_aligned[3]),
    .cmd_credit        (cmd_credit[3]),
    .load_valid        (load_valid[3]),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (lane_out_valid[3]),
    .out_entry         (lane_out_entry[3]),
    .out_eor           (lane_out_eor[3]),
    .out_len           (lane_out_len[3]),
    .out_error         (lane_out_error[3]),
    .out_row           (lane_out_row[3]),
    .out_index         (lane_out_index[3]),
    .out_fwd           (lane_out_fwd[3]),
    .out_first         (lane_out_first[3]),
    .out_tag           (lane_out_tag[3]),
    .out_capture_valid (lane_capture_valid[3]),
    .out_capture_ok    (lane_capture_ok[3]),
    .load_credit       (load_credit[3])
  );

  // LANE OUTPUT REGISTERS
  // Lane outputs that reach the fill port, the capture engine or the
  // broadcast decision are registered as they enter the band, so that no
  // lane output crosses the band and then deep logic in one cycle. The fill
  // path gains a register on the forwarding loop (cycle 6 of 9), and the
  // capture answers take the same register, so that they keep their cycle
  // against the captured row's outputs. HEADER and cmd_aligned still read the
  // lanes' own out_tag through one compare into a register. The lane's planner
  // counts the cycles that cmd_aligned takes, and a HEADER one cycle later
  // costs merge rate.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_register
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;
    logic [1:0]         error;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        fill_lane_valid[l] <= 1'b0;
        fill_lane_eor[l] <= 1'b0;
        fill_lane_fwd[l] <= 1'b0;
        fill_lane_first[l] <= 1'b0;
        answer_valid[l] <= 1'b0;
        answer_ok[l] <= 1'b0;
        lane_tag[l] <= '1;
      end else begin
        fill_lane_valid[l] <= lane_out_valid[l];
        fill_lane_eor[l] <= lane_out_eor[l];
        fill_lane_fwd[l] <= lane_out_fwd[l];
        fill_lane_first[l] <= lane_out_first[l];
        answer_valid[l] <= lane_capture_valid[l];
        answer_ok[l] <= lane_capture_ok[l];
        lane_tag[l] <= lane_out_tag[l];
      end
    end

    // forwarded entry gate
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (lane_out_fwd[l]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lane_out_entry[l];
      error <= lane_out_error[l];
    end

    assign fill_lane_entry[l] = entry;
    assign fill_lane_error[l] = error;
  end

  // PIVOT PARTITION
  pivot u_pivot (
    .clk               (clk),
    .rst_n             (pivot_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[9:8]),
    .scan_out          (partition_scan_out[9:8]),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_last         (fill_last),
    .fill_empty        (fill_empty),
    .fill_buffer       (fill_buffer),
    .fill_direct       (fill_direct),
    .sb_valid          (sb_valid),
    .sb_op             (sb_op),
    .sb_row            (sb_row),
    .sb_index          (sb_index),
    .sb_state          (sb_state),
    .sb_buffer         (sb_buffer),
    .sb_resp_valid     (sb_resp_valid),
    .sb_resp_hit       (sb_resp_hit),
    .sb_resp_index     (sb_resp_index),
    .sb_resp_state     (sb_resp_state),
    .sb_buffer_free    (sb_buffer_free),
    .sb_bcast_busy     (sb_bcast_busy),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .pivot_error_event (pivot_error_event)
  );

  // CONTROL REGISTERS
  logic        enable;
  logic        trace_enable;
  logic [21:0] row_base;
  logic        clear_err_desc;
  logic        clear_err_pivot;
  logic        clear_err_lead;
  logic        clear_err_overflow;
  logic        clear_trace_drops;
  logic        busy;
  logic [31:0] desc_done_count;
  logic [31:0] rows_done_count;
  logic [31:0] err_desc_count;
  logic [31:0] err_pivot_count;
  logic [31:0] err_lead_count;
  logic [31:0] err_overflow_count;
  logic [31:0] trace_drops_count;

  control_regs u_control_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_core_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .busy               (busy),
    .desc_done_count    (desc_done_count),
    .rows_done_count    (rows_done_count),
    .err_desc_count     (err_desc_count),
    .err_pivot_count    (err_pivot_count),
    .err_lead_count     (err_lead_count),
    .err_overflow_count (err_overflow_count),
    .trace_drops_count  (trace_drops_count),
    .enable             (enable),
    .trace_enable       (trace_enable),
    .row_base           (row_base),
    .clear_err_desc     (clear_err_desc),
    .clear_err_pivot    (clear_err_pivot),
    .clear_err_lead     (clear_err_lead),
    .clear_err_overflow (clear_err_overflow),
    .clear_trace_drops  (clear_trace_drops)
  );

  // INTAKE
  logic               desc_held;
  logic               header_valid;
  logic [ROW_W-1:0]   header_row;
  logic               hold_busy;
  logic [ROW_W-1:0]   desc_pivot_row;
  logic [LEN_W-1:0]   desc_pivot_len;
  logic [3:0]         desc_target_count;
  logic [21:0]        desc_base;
  logic [3:0]         target_select;
  logic [ROW_W-1:0]   target_row;
  logic [LEN_W-1:0]   target_len;
  logic               desc_take;
  logic [MAX_TARGETS-1:0][LEN_W-1:0] desc_target_lens;
  logic               reject_valid;
  logic [ROW_W-1:0]   reject_row;
  logic               intake_busy;

  // The synchronized axi_clk reset falls an axi_clk cycle before it clears
  // ENABLE and ROW_BASE, so no header is taken at a base that the reset set.
  intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_last     (desc_last),
    .enable        (enable & axi_core_rst_n),
    .row_base      (row_base),
    .hold_busy     (hold_busy),
    .header_valid  (header_valid),
    .header_row    (header_row),
    .held          (desc_held),
    .pivot_row     (desc_pivot_row),
    .pivot_len     (desc_pivot_len),
    .target_count  (desc_target_count),
    .base          (desc_base),
    .target_select (target_select),
    .target_row    (target_row),
    .target_len    (target_len),
    .take          (desc_take),
    .target_lens   (desc_target_lens),
    .reject_valid  (reject_valid),
    .reject_row    (reject_row),
    .busy          (intake_busy)
  );

  // DISPATCH
  logic                                job_ready;
  logic                                job_push;
  logic [1:0]                          job_kind;
  logic [TAG_W-1:0]                    job_tag;
  logic                                job_buffer;
  logic [INDEX_W-1:0]                  job_index;
  logic [ROW_W-1:0]                    job_row;
  logic [21:0]                         job_region;
  logic [LEN_W-1:0]                    job_len;
  logic                                broadcast_queue_ready;
  logic                                broadcast_queue_push;
  logic                                broadcast_queue_buffer;
  logic                                broadcast_queue_fill;
  logic [1:0]                          fill_pending;
  logic [INDEX_COUNT-1:0]              index_named;
  logic                                capture_request;
  logic [1:0]                          capture_lane;
  logic [ROW_W-1:0]                    capture_row;
  logic                                capture_grant;
  logic                                broadcast_request;
  logic                                broadcast_buffer;
  logic                                broadcast_grant;
  logic                                completion_request;
  logic [2:0]                          completion_op;
  logic [INDEX_W-1:0]                  completion_index;
  logic [INDEX_W-1:0]                  completion_release_index;
  logic [1:0]                          completion_state;
  logic                                completion_free;
  logic                                reserve_event;
  logic [INDEX_W-1:0]                  reserve_index;
  logic                                desc_start;
  logic [DESC_SLOT_W-1:0]              desc_start_slot;
  logic [3:0]                          desc_start_count;
  logic [ROW_W-1:0]                    desc_start_pivot;
  logic [21:0]                         desc_start_base;
  logic [DESC_SLOTS-1:0]               desc_slot_busy;
  logic [INDEX_W-1:0]                  table_index;
  logic [DESC_SLOT_W-1:0]              table_desc_slot;
  logic [21:0]                         table_release_region;
  logic                                read_push;
  logic [1:0]                          read_push_lane;
  logic [LOCAL_W-1:0]                  read_push_local;
  logic [LEN_W-1:0]                    read_push_len;
  logic [SLOT_W-1:0]                   read_push_slot;
  logic [TAG_W-1:0]                    read_push_tag;
  logic                                read_push_open;
  logic [LANES-1:0][LOCAL_W-1:0]       packer_local;
  logic [LANES-1:0][21:0]              packer_region;
  logic [LANES-1:0][LOCAL_W-1:0]       reader_local;
  logic [LANES-1:0][21:0]              reader_region;
  logic [INDEX_COUNT-1:0]              reserved;
  logic [INDEX_COUNT-1:0]              commanded;
  logic                                dispatch_busy;

  dispatch u_dispatch (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .desc_held                (desc_held),
    .header_valid             (header_valid),
    .header_row               (header_row),
    .desc_reject              (reject_valid),
    .hold_busy                (hold_busy),
    .desc_pivot_row           (desc_pivot_row),
    .desc_pivot_len           (desc_pivot_len),
    .desc_target_count        (desc_target_count),
    .desc_base                (desc_base),
    .target_select            (target_select),
    .target_row               (target_row),
    .target_len               (target_len),
    .desc_take                (desc_take),
    .desc_target_lens         (desc_target_lens),
    .lane_out_tag             (lane_out_tag),
    .cmd_valid                (cmd_valid),
    .cmd_op                   (cmd_op),
    .cmd_tag                  (cmd_tag),
    .cmd_count                (cmd_count),
    .cmd_slot                 (cmd_slot),
    .cmd_row                  (cmd_row),
    .cmd_len                  (cmd_len),
    .cmd_index                (cmd_index),
    .cmd_aligned              (cmd_aligned),
    .sb_valid                 (sb_valid),
    .sb_op                    (sb_op),
    .sb_row                   (sb_row),
    .sb_index                 (sb_index),
    .sb_state                 (sb_state),
    .sb_buffer                (sb_buffer),
    .sb_resp_valid            (sb_resp_valid),
    .sb_resp_hit              (sb_resp_hit),
    .sb_resp_index            (sb_resp_index),
    .sb_resp_state            (sb_resp_state),
    .sb_buffer_free           (sb_buffer_free),
    .job_ready                (job_ready),
    .job_push                 (job_push),
    .job_kind                 (job_kind),
    .job_tag                  (job_tag),
    .job_buffer               (job_buffer),
    .job_index                (job_index),
    .job_row                  (job_row),
    .job_region               (job_region),
    .job_len                  (job_len),
    .broadcast_queue_ready    (broadcast_queue_ready),
    .broadcast_queue_push     (broadcast_queue_push),
    .broadcast_queue_buffer   (broadcast_queue_buffer),
    .broadcast_queue_fill     (broadcast_queue_fill),
    .fill_pending             (fill_pending),
    .index_named              (index_named),
    .capture_request          (capture_request),
    .capture_lane             (capture_lane),
    .capture_row              (capture_row),
    .capture_grant            (capture_grant),
    .broadcast_request        (broadcast_request),
    .broadcast_buffer         (broadcast_buffer),
    .broadcast_grant          (broadcast_grant),
    .completion_request       (completion_request),
    .completion_op            (completion_op),
    .completion_index         (completion_index),
    .completion_release_index (completion_release_index),
    .completion_state         (completion_state),
    .completion_free          (completion_free),
    .reserve_event            (reserve_event),
    .reserve_index            (reserve_index),
    .desc_start               (desc_start),
    .desc_start_slot          (desc_start_slot),
    .desc_start_count         (desc_start_count),
    .desc_start_pivot         (desc_start_pivot),
    .desc_start_base          (desc_start_base),
    .desc_slot_busy           (desc_slot_busy),
    .table_index              (table_index),
    .table_desc_slot          (table_desc_slot),
    .table_release_region     (table_release_region),
    .read_push                (read_push),
    .read_push_lane           (read_push_lane),
    .read_push_local          (read_push_local),
    .read_push_len            (read_push_len),
    .read_push_slot           (read_push_slot),
    .read_push_tag            (read_push_tag),
    .read_push_open           (read_push_open),
    .packer_local             (packer_local),
    .packer_region            (packer_region),
    .reader_local             (reader_local),
    .reader_region            (reader_region),
    .reserved                 (reserved),
    .commanded                (commanded),
    .busy                     (dispatch_busy)
  );

  // PIVOT FILLS AND BROADCASTS
  logic               pivot_read_valid;
  logic [21:0]        pivot_read_region;
  logic [LEN_W-1:0]   pivot_read_len;
  logic               pivot_read_buffer;
  logic               pivot_read_accept;
  logic               pivot_read_busy;
  logic               memory_fill_done;
  logic               memory_buffer;
  logic               memory_hold;
  logic               pivot_beat_done;
  logic               open_valid;
  logic [TAG_W-1:0]   open_tag;
  logic               pivot_hold;
  logic [LANES-1:0]   capture_select;
  logic               capture_buffer;
  logic               direct_ok;
  logic               capture_direct_start;
  logic               capture_end;
  logic               capture_end_empty_error;

  pivot_control u_pivot_control (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .job_ready               (job_ready),
    .job_push                (job_push),
    .job_kind                (job_kind),
    .job_tag                 (job_tag),
    .job_buffer              (job_buffer),
    .job_index               (job_index),
    .job_row                 (job_row),
    .job_region              (job_region),
    .job_len                 (job_len),
    .broadcast_queue_ready   (broadcast_queue_ready),
    .broadcast_queue_push    (broadcast_queue_push),
    .broadcast_queue_buffer  (broadcast_queue_buffer),
    .broadcast_queue_fill    (broadcast_queue_fill),
    .fill_pending            (fill_pending),
    .index_named             (index_named),
    .reserved                (reserved),
    .commanded               (commanded),
    .capture_request         (capture_request),
    .capture_lane            (capture_lane),
    .capture_row             (capture_row),
    .capture_grant           (capture_grant),
    .lane_capture_valid      (answer_valid),
    .lane_capture_ok         (answer_ok),
    .broadcast_request       (broadcast_request),
    .broadcast_buffer        (broadcast_buffer),
    .broadcast_grant         (broadcast_grant),
    .lane_tag                (lane_tag),
    .sb_bcast_busy           (sb_bcast_busy),
    .pivot_read_valid        (pivot_read_valid),
    .pivot_read_region       (pivot_read_region),
    .pivot_read_len          (pivot_read_len),
    .pivot_read_buffer       (pivot_read_buffer),
    .pivot_read_accept       (pivot_read_accept),
    .pivot_read_busy         (pivot_read_busy),
    .memory_fill_done        (memory_fill_done),
    .memory_fill_buffer      (memory_buffer),
    .open_valid              (open_valid),
    .open_tag                (open_tag),
    .pivot_hold              (pivot_hold),
    .capture_select          (capture_select),
    .capture_buffer          (capture_buffer),
    .direct_ok               (direct_ok),
    .capture_direct_start    (capture_direct_start),
    .capture_end             (capture_end),
    .capture_end_empty_error (capture_end_empty_error),
    .fill_valid              (fill_valid),
    .fill_empty              (fill_empty),
    .fill_buffer             (fill_buffer)
  );

  // READ REQUESTS
  logic               chunk_space;
  logic               chunk_push;
  logic [2:0]         chunk_dest;
  logic               chunk_two;
  logic [SLOT_W-1:0]  chunk_slot;
  logic [LOCAL_W-1:0] chunk_local;
  logic               chunk_row_last;
  logic [2:0]         chunk_last_entries;
  logic               chunk_buffer;

  read_request u_read_request (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .push               (read_push),
    .push_lane          (read_push_lane),
    .push_local         (read_push_local),
    .push_len           (read_push_len),
    .push_slot          (read_push_slot),
    .push_tag           (read_push_tag),
    .push_open          (read_push_open),
    .open_valid         (open_valid),
    .open_tag           (open_tag),
    .reader_local       (reader_local),
    .reader_region      (reader_region),
    .pivot_valid        (pivot_read_valid),
    .pivot_region       (pivot_read_region),
    .pivot_len          (pivot_read_len),
    .pivot_buffer       (pivot_read_buffer),
    .pivot_accept       (pivot_read_accept),
    .pivot_busy         (pivot_read_busy),
    .pivot_beat_done    (pivot_beat_done),
    .pivot_hold         (pivot_hold),
    .row_rreq_valid     (row_rreq_valid),
    .row_rreq_ready     (row_rreq_ready),
    .row_rreq_addr      (row_rreq_addr),
    .row_rreq_beats     (row_rreq_beats),
    .chunk_space        (chunk_space),
    .chunk_push         (chunk_push),
    .chunk_dest         (chunk_dest),
    .chunk_two          (chunk_two),
    .chunk_slot         (chunk_slot),
    .chunk_local        (chunk_local),
    .chunk_row_last     (chunk_row_last),
    .chunk_last_entries (chunk_last_entries),
    .chunk_buffer       (chunk_buffer)
  );

  // READ DATA
  logic               resident_valid;
  logic [1:0]         resident_lane;
  logic [LOCAL_W-1:0] resident_local;
  logic               memory_valid;
  logic [ENTRY_W-1:0] memory_entry;
  logic               memory_last;

  read_router u_read_router (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .chunk_space        (chunk_space),
    .chunk_push         (chunk_push),
    .chunk_dest         (chunk_dest),
    .chunk_two          (chunk_two),
    .chunk_slot         (chunk_slot),
    .chunk_local        (chunk_local),
    .chunk_row_last     (chunk_row_last),
    .chunk_last_entries (chunk_last_entries),
    .chunk_buffer       (chunk_buffer),
    .row_rdata_valid    (row_rdata_valid),
    .row_rdata_ready    (row_rdata_ready),
    .row_rdata_data     (row_rdata_data),
    .row_rdata_last     (row_rdata_last),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .load_slot          (load_slot),
    .load_last          (load_last),
    .load_credit        (load_credit),
    .commanded          (commanded),
    .resident_valid     (resident_valid),
    .resident_lane      (resident_lane),
    .resident_local     (resident_local),
    .memory_valid       (memory_valid),
    .memory_entry       (memory_entry),
    .memory_last        (memory_last),
    .memory_buffer      (memory_buffer),
    .memory_fill_done   (memory_fill_done),
    .memory_hold        (memory_hold),
    .pivot_beat_done    (pivot_beat_done)
  );

  // FILL PORT
  fill_mux u_fill_mux (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .lane_out_valid          (fill_lane_valid),
    .lane_out_entry          (fill_lane_entry),
    .lane_out_eor            (fill_lane_eor),
    .lane_out_error          (fill_lane_error),
    .lane_out_fwd            (fill_lane_fwd),
    .lane_out_first          (fill_lane_first),
    .capture_select          (capture_select),
    .capture_buffer          (capture_buffer),
    .direct_ok               (direct_ok),
    .capture_direct_start    (capture_direct_start),
    .capture_end             (capture_end),
    .capture_end_empty_error (capture_end_empty_error),
    .memory_valid            (memory_valid),
    .memory_entry            (memory_entry),
    .memory_last             (memory_last),
    .memory_buffer           (memory_buffer),
    .memory_hold             (memory_hold),
    .fill_valid              (fill_valid),
    .fill_entry              (fill_entry),
    .fill_last               (fill_last),
    .fill_empty              (fill_empty),
    .fill_buffer             (fill_buffer),
    .fill_direct             (fill_direct)
  );

  // ROW WRITES
  logic [LANES-1:0]              release_valid;
  logic [LANES-1:0][LOCAL_W-1:0] release_local;
  logic [LANES-1:0][1:0]         release_error;
  logic [LANES-1:0][LEN_W-1:0]   release_length;
  logic [LANES-1:0]              release_pop;

  write_packer u_write_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .lane_out_valid (lane_out_valid),
    .lane_out_entry (lane_out_entry),
    .lane_out_eor   (lane_out_eor),
    .lane_out_error (lane_out_error),
    .lane_out_index (lane_out_index),
    .cmd_credit     (cmd_credit),
    .region_local   (packer_local),
    .region         (packer_region),
    .row_wr_valid   (row_wr_valid),
    .row_wr_ready   (row_wr_ready),
    .row_wr_addr    (row_wr_addr),
    .row_wr_data    (row_wr_data),
    .row_wr_mask    (row_wr_mask),
    .release_valid  (release_valid),
    .release_local  (release_local),
    .release_error  (release_error),
    .release_length (release_length),
    .release_pop    (release_pop)
  );

  // COMPLETION
  logic        event_valid;
  logic [31:0] event_data;
  logic        event_drop;
  logic        count_desc_done;
  logic        count_row_done;
  logic        count_rejected;
  logic        count_lead;
  logic        count_overflow;

  completion u_completion (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .lane_out_valid           (lane_out_valid),
    .lane_out_eor             (lane_out_eor),
    .lane_out_first           (lane_out_first),
    .lane_out_index           (lane_out_index),
    .resident_valid           (resident_valid),
    .resident_lane            (resident_lane),
    .resident_local           (resident_local),
    .reserve_event            (reserve_event),
    .reserve_index            (reserve_index),
    .release_valid            (release_valid),
    .release_local            (release_local),
    .release_error            (release_error),
    .release_length           (release_length),
    .release_pop              (release_pop),
    .completion_request       (completion_request),
    .completion_op            (completion_op),
    .completion_index         (completion_index),
    .completion_release_index (completion_release_index),
    .completion_state         (completion_state),
    .completion_free          (completion_free),
    .table_index              (table_index),
    .table_desc_slot          (table_desc_slot),
    .table_release_region     (table_release_region),
    .desc_start               (desc_start),
    .desc_start_slot          (desc_start_slot),
    .desc_start_count         (desc_start_count),
    .desc_start_pivot         (desc_start_pivot),
    .desc_start_base          (desc_start_base),
    .desc_slot_busy           (desc_slot_busy),
    .reject_valid             (reject_valid),
    .reject_row               (reject_row),
    .event_valid              (event_valid),
    .event_data               (event_data),
    .count_desc_done          (count_desc_done),
    .count_row_done           (count_row_done),
    .count_rejected           (count_rejected),
    .count_lead               (count_lead),
    .count_overflow           (count_overflow)
  );

  assign busy = intake_busy | dispatch_busy | (|desc_slot_busy);

  // TRACE
  trace u_trace (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .trace_enable (trace_enable),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_drop   (event_drop),
    .trace_valid  (trace_valid),
    .trace_ready  (trace_ready),
    .trace_data   (trace_data)
  );

  // COUNTERS
  event_counters u_event_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .desc_done          (count_desc_done),
    .row_done           (count_row_done),
    .desc_rejected      (count_rejected),
    .pivot_error        (pivot_error_event),
    .lead_error         (count_lead),
    .overflow_error     (count_overflow),
    .trace_drop         (event_drop),
    .clear_err_desc     (clear_err_desc),
    .clear_err_pivot    (clear_err_pivot),
    .clear_err_lead     (clear_err_lead),
    .clear_err_overflow (clear_err_overflow),
    .clear_trace_drops  (clear_trace_drops),
    .desc_done_count    (desc_done_count),
    .rows_done_count    (rows_done_count),
    .err_desc_count     (err_desc_count),
    .err_pivot_count    (err_pivot_count),
    .err_lead_count     (err_lead_count),
    .err_overflow_count (err_overflow_count),
    .trace_drops_count  (trace_drops_count)
  );

  // FORWARDING LOOP CHECK
  // A directly forwarded entry passes the top's fill register (6), the pivot
  // fill-port register (7) and the broadcast register (8), so it is on the
  // pivot_ wires three cycles after it left the lane.
  for (genvar l = 0; l < LANES; l++) begin : g_forwarding_check
    forwarding_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      $past(lane_out_valid[l] & lane_out_fwd[l], 3) & $past(fill_valid & fill_direct, 2)
      |-> pivot_valid & (pivot_entry == $past(lane_out_entry[l], 3)))
      else $error("row_update_engine: entry forwarded by lane %0d not on the pivot broadcast three cycles after the lane output", l);

    fill_register: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      $past(lane_out_valid[l] & lane_out_fwd[l]) |-> fill_valid & (fill_entry == $past(lane_out_entry[l])))
      else $error("row_update_engine: entry forwarded by lane %0d not on the fill port in the next cycle", l);
  end

  // LANE TAG CHECK
  // BROADCAST is decided from the registered lane tags, so the lanes were all
  // on one tag two cycles before the sb_ command register.
  logic lanes_level;

  assign lanes_level = (lane_out_tag[0] == lane_out_tag[1]) & (lane_out_tag[1] == lane_out_tag[2])
                     & (lane_out_tag[2] == lane_out_tag[3]);

  broadcast_tags: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    sb_valid & (sb_op == SB_BROADCAST) |-> $past(lanes_level, 2))
    else $error("row_update_engine: BROADCAST without every lane on one tag two cycles before");

endmodule
