module job_hold_tb;
  import engine_pkg::*;

  localparam int INDEX_COUNT = 1 << INDEX_W;
  localparam int DESC_SLOTS = 4;
  localparam int DESC_SLOT_W = 2;
  localparam int LOOKUP_LATENCY = 3;
  localparam int TARGET_ANSWER_DELAY = 12;
  localparam logic [21:0] BASE = 22'h001000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  // INTAKE
  logic                              desc_held;
  logic                              header_valid = 1'b0;
  logic [ROW_W-1:0]                  header_row = '0;
  logic [ROW_W-1:0]                  desc_pivot_row;
  logic [LEN_W-1:0]                  desc_pivot_len;
  logic [3:0]                        desc_target_count;
  logic [21:0]                       desc_base;
  logic [3:0]                        target_select;
  logic [ROW_W-1:0]                  target_row;
  logic [LEN_W-1:0]                  target_len;
  logic                              desc_take;
  logic [MAX_TARGETS-1:0][LEN_W-1:0] desc_target_lens;

  // LANES
  logic [LANES-1:0][TAG_W-1:0]  lane_out_tag;
  logic [LANES-1:0]             cmd_valid;
  logic [LANES-1:0][1:0]        cmd_op;
  logic [LANES-1:0][TAG_W-1:0]  cmd_tag;
  logic [LANES-1:0][1:0]        cmd_count;
  logic [LANES-1:0][SLOT_W-1:0] cmd_slot;
  logic [LANES-1:0][ROW_W-1:0]  cmd_row;
  logic [LANES-1:0][LEN_W-1:0]  cmd_len;
  logic [LANES-1:0][INDEX_W-1:0] cmd_index;
  logic [LANES-1:0]             cmd_aligned;
  logic [LANES-1:0]             lane_capture_valid;
  logic [LANES-1:0]             lane_capture_ok;

  // SCOREBOARD PORT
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

  // PIVOT JOBS AND BROADCASTS
  logic               job_ready;
  logic               job_push;
  logic [1:0]         job_kind;
  logic [TAG_W-1:0]   job_tag;
  logic               job_buffer;
  logic [INDEX_W-1:0] job_index;
  logic [ROW_W-1:0]   job_row;
  logic [21:0]        job_region;
  logic [LEN_W-1:0]   job_len;
  logic               broadcast_queue_ready;
  logic               broadcast_queue_push;
  logic               broadcast_queue_buffer;
  logic               broadcast_queue_fill;
  logic [1:0]         fill_pending;
  logic               capture_request;
  logic [1:0]         capture_lane;
  logic [ROW_W-1:0]   capture_row;
  logic               capture_grant;
  logic               broadcast_request;
  logic               broadcast_buffer;
  logic               broadcast_grant;

  // COMPLETION
  logic                   completion_request;
  logic [2:0]             completion_op;
  logic [INDEX_W-1:0]     completion_index;
  logic [INDEX_W-1:0]     completion_release_index;
  logic [1:0]             completion_state;
  logic                   completion_free;
  logic                   reserve_event;
  logic [INDEX_W-1:0]     reserve_index;
  logic                   desc_start;
  logic [DESC_SLOT_W-1:0] desc_start_slot;
  logic [3:0]             desc_start_count;
  logic [ROW_W-1:0]       desc_start_pivot;
  logic [21:0]            desc_start_base;
  logic [DESC_SLOTS-1:0]  desc_slot_busy;
  logic [INDEX_W-1:0]     table_index;
  logic [DESC_SLOT_W-1:0] table_desc_slot;
  logic [21:0]            table_release_region;

  // READS AND REGIONS
  logic                          read_push;
  logic [1:0]                    read_push_lane;
  logic [LOCAL_W-1:0]            read_push_local;
  logic [LEN_W-1:0]              read_push_len;
  logic [SLOT_W-1:0]             read_push_slot;
  logic [TAG_W-1:0]              read_push_tag;
  logic                          read_push_open;
  logic [LANES-1:0][LOCAL_W-1:0] packer_local;
  logic [LANES-1:0][21:0]        packer_region;
  logic [LANES-1:0][LOCAL_W-1:0] reader_local;
  logic [LANES-1:0][21:0]        reader_region;
  logic                          busy;

  // INDEX STATUS
  logic [INDEX_COUNT-1:0] reserved;
  logic [INDEX_COUNT-1:0] commanded;
  logic [INDEX_COUNT-1:0] index_named;

  // PIVOT READS AND FILLS
  logic             pivot_read_valid;
  logic [21:0]      pivot_read_region;
  logic [LEN_W-1:0] pivot_read_len;
  logic             pivot_read_buffer;
  logic             pivot_read_accept;
  logic             pivot_read_busy;
  logic             memory_fill_done;
  logic             memory_fill_buffer;
  logic             open_valid;
  logic [TAG_W-1:0] open_tag;
  logic             pivot_hold;
  logic [LANES-1:0] capture_select;
  logic             capture_buffer;
  logic             direct_ok;
  logic             capture_direct_start;
  logic             capture_end;
  logic             capture_end_empty_error;
  logic             fill_valid;
  logic             fill_empty;
  logic             fill_buffer;

  dispatch u_dispatch (.*);
  pivot_control u_pivot_control (.*);

  always #1 clk = !clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // DESCRIPTOR LIST
  // Two descriptors, each with one target: D0 = (P; C), D1 = (C; A).
  localparam logic [ROW_W-1:0] ROW_P = 20'd100;
  localparam logic [ROW_W-1:0] ROW_C = 20'd10;
  localparam logic [ROW_W-1:0] ROW_A = 20'd20;

  int desc_next;

  always_comb begin
    desc_held = rst_n & (desc_next < 2);
    desc_pivot_row = (desc_next == 0) ? ROW_P : ROW_C;
    desc_pivot_len = 8'd6;
    desc_target_count = 4'd1;
    desc_base = BASE;
    target_row = (desc_next == 0) ? ROW_C : ROW_A;
    target_len = 8'd4;
    desc_target_lens = '0;
    desc_target_lens[0] = 8'd4;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_next <= 0;
    end else if (desc_take) begin
      desc_next <= desc_next + 1;
    end
  end

  // SCOREBOARD MODEL
  // Rows reserved by the dispatch, answered after a fixed latency. The state of
  // a hit comes from hit_state, so that a case picks the job kind.
  logic [1:0]         hit_state;
  logic               c_present;
  logic [INDEX_W-1:0] c_index_seen;
  int                 lookups_of_a;

  logic [LOOKUP_LATENCY-1:0] answer_valid;
  logic [LOOKUP_LATENCY-1:0] answer_hit;
  logic [LOOKUP_LATENCY-1:0][INDEX_W-1:0] answer_index;
  logic               late_valid;
  int                 late_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
      c_present <= 1'b0;
      late_valid <= 1'b0;
      late_count <= 0;
      lookups_of_a <= 0;
    end else begin
      answer_valid <= answer_valid << 1;
      answer_hit <= answer_hit << 1;
      answer_index <= answer_index << INDEX_W;
      if (sb_valid & (sb_op == SB_LOOKUP)) begin
        if (sb_row == ROW_A) begin
          // The target's answer is held back, so that the release lands first.
          late_valid <= 1'b1;
          late_count <= TARGET_ANSWER_DELAY;
          lookups_of_a <= lookups_of_a + 1;
        end else begin
          answer_valid[0] <= 1'b1;
          answer_hit[0] <= (sb_row == ROW_C) & c_present;
          answer_index[0] <= c_index_seen;
        end
      end
      if (late_valid) begin
        if (late_count == 0) begin
          late_valid <= 1'b0;
        end else begin
          late_count <= late_count - 1;
        end
      end
      if (sb_valid & (sb_op == SB_RESERVE) & (sb_row == ROW_C)) begin
        c_present <= 1'b1;
        c_index_seen <= sb_index;
      end
      if (completion_request & completion_free & (completion_op == SB_RELEASE)) begin
        c_present <= 1'b0;
      end
    end
  end

  assign sb_resp_valid = answer_valid[LOOKUP_LATENCY-1] | (late_valid & (late_count == 0));
  assign sb_resp_hit = answer_valid[LOOKUP_LATENCY-1] & answer_hit[LOOKUP_LATENCY-1];
  assign sb_resp_index = answer_index[LOOKUP_LATENCY-1];
  assign sb_resp_state = hit_state;
  assign sb_buffer_free = 2'b11;
  assign sb_bcast_busy = 1'b0;

  // OTHER INPUTS
  assign lane_out_tag = {LANES{4'hf}};
  assign desc_slot_busy = '0;
  assign table_index = '0;
  assign packer_local = '0;
  assign reader_local = '0;
  assign pivot_read_accept = pivot_read_valid;
  assign pivot_read_busy = 1'b0;
  assign capture_direct_start = 1'b0;
  assign capture_end = 1'b0;
  assign capture_end_empty_error = 1'b0;
  assign fill_valid = 1'b0;
  assign fill_empty = 1'b0;
  assign fill_buffer = 1'b0;
  assign completion_release_index = completion_index;
  assign completion_state = STATE_WAITING;

  // MONITORS
  logic               a_reserved;
  logic [INDEX_W-1:0] a_index;
  logic               a_index_free;
  logic               a_index_named;
  logic               c_pivot_read;
  logic               capture_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_reserved <= 1'b0;
      c_pivot_read <= 1'b0;
      capture_sent <= 1'b0;
    end else begin
      if (reserve_event & (desc_next == 1)) begin
        a_reserved <= 1'b1;
        a_index <= reserve_index;
        a_index_free <= !reserved[c_index_seen];
        a_index_named <= index_named[c_index_seen];
      end
      if (pivot_read_valid & pivot_read_accept & (pivot_read_region == BASE + 22'(ROW_C))) begin
        c_pivot_read <= 1'b1;
      end
      if (cmd_valid[0] & (cmd_op[0] == CMD_CAPTURE)) begin
        capture_sent <= 1'b1;
      end
    end
  end

  task automatic start();
    rst_n = 1'b0;
    completion_request = 1'b0;
    completion_op = SB_STATE;
    completion_index = '0;
    lane_capture_valid = '0;
    lane_capture_ok = '0;
    memory_fill_done = 1'b0;
    memory_fill_buffer = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_for(ref logic condition, input int cycles, input string message);
    int count = 0;
    while (!condition && count < cycles) begin
      @(negedge clk);
      count++;
    end
    check(condition, message);
  endtask

  // C's row is released while D1's pivot job waits, before D1 reserves A.
  task automatic release_c(input string name);
    wait_for(job_push, 100, {name, ": D1 pushes its pivot job"});
    @(negedge clk);
    completion_index = c_index_seen;
    completion_op = SB_RELEASE;
    completion_request = 1'b1;
    while (!completion_free) @(negedge clk);
    @(negedge clk);
    completion_request = 1'b0;
    completion_op = SB_STATE;
  endtask

  task automatic check_reserve(input string name);
    wait_for(a_reserved, 100, {name, ": A reserved"});
    check(a_index_free, {name, ": C's index was free at A's RESERVE"});
    check(a_index[INDEX_W-1 -: 2] == c_index_seen[INDEX_W-1 -: 2], {name, ": A on C's lane"});
    check(a_index_named, {name, ": C's index held for the waiting job"});
    check(a_index != c_index_seen, {name, ": A does not take the index that the job waits on"});
  endtask

  // CASE 1
  // The CAPTURE of C goes out and its answer is held back. A refusal after
  // A's RESERVE sends the engine to C_WAIT_RELEASE, which must then read C.
  task automatic capture_case();
    string name = "capture answer";
    start();
    hit_state = STATE_WAITING;
    wait_for(pivot_read_valid, 50, {name, ": D0 pivot read"});
    release_c(name);
    wait_for(capture_sent, 50, {name, ": CAPTURE of C sent"});
    check_reserve(name);
    repeat (3) @(negedge clk);
    lane_capture_valid[0] = 1'b1;
    lane_capture_ok[0] = 1'b0;
    @(negedge clk);
    lane_capture_valid[0] = 1'b0;
    wait_for(c_pivot_read, 50, {name, ": C read from memory after the refusal"});
    repeat (2) @(negedge clk);
    check(index_named == '0, {name, ": hold ends after the read request"});
  endtask

  // CASE 2
  // D0's memory fill is kept open, so D1's wait job stays in the job slot
  // while C is released and A reserved. M_WAIT_RELEASE must then read C.
  task automatic slot_case();
    string name = "job slot";
    start();
    hit_state = STATE_EMITTING;
    wait_for(pivot_read_valid, 50, {name, ": D0 pivot read"});
    release_c(name);
    check_reserve(name);
    check(!job_ready, {name, ": wait job still in the slot at A's RESERVE"});
    repeat (3) @(negedge clk);
    memory_fill_done = 1'b1;
    memory_fill_buffer = 1'b0;
    @(negedge clk);
    memory_fill_done = 1'b0;
    wait_for(c_pivot_read, 50, {name, ": C read from memory after the wait"});
    repeat (2) @(negedge clk);
    check(index_named == '0, {name, ": hold ends after the read request"});
  endtask

  initial begin
    capture_case();
    slot_case();
    check(lookups_of_a == 1, "one lookup of A per case");
    if (errors == 0) begin
      $display("PASS job_hold");
    end else begin
      $display("FAIL job_hold: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL job_hold: watchdog");
    $finish;
  end

endmodule
