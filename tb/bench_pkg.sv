package bench_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_ROW_BASE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DESC_DONE = 12'h010;
  localparam logic [11:0] REG_ROWS_DONE = 12'h014;
  localparam logic [11:0] REG_ERR_DESC = 12'h018;
  localparam logic [11:0] REG_ERR_PIVOT = 12'h01C;
  localparam logic [11:0] REG_ERR_LEAD = 12'h020;
  localparam logic [11:0] REG_ERR_OVERFLOW = 12'h024;
  localparam logic [11:0] REG_TRACE_DROPS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5255_4531;
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_TRACE = 32'h2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // TRACE EVENTS
  localparam logic [3:0] EVENT_ROW_DONE = 4'd1;
  localparam logic [3:0] EVENT_ROW_ERROR = 4'd2;
  localparam logic [3:0] EVENT_REJECTED = 4'd3;
  localparam logic [3:0] EVENT_DESC_DONE = 4'd4;

  localparam int KIND_LEAD = 0;
  localparam int KIND_PIVOT = 1;
  localparam int KIND_OVERFLOW = 2;

  // PEER SETTINGS
  // The tests change these between phases; the peers read them every cycle.
  int read_latency_min = 12;
  int read_latency_max = 40;
  int read_queue_beats = 96;            // beats the controller holds before it stops taking requests
  int rreq_ready_percent = 100;
  int rdata_valid_percent = 100;
  int wr_ready_percent = 100;
  int desc_valid_percent = 100;
  int trace_ready_percent = 100;
  bit rreq_hold = 0;                    // hold row_rreq_ready low
  bit rdata_hold = 0;                   // hold row_rdata_valid low
  bit wr_hold = 0;                      // hold row_wr_ready low
  bit desc_hold = 0;                    // hold desc_valid low, also inside a packet
  bit trace_hold = 0;                   // hold trace_ready low

  // DESCRIPTOR QUEUE
  // Words in sending order, {last, word}. The sequencer model empties it on rst_n.
  logic [64:0] descriptor_words [$];

  // RANDOM NUMBERS
  // Every user keeps its own state, so the streams do not depend on the order in
  // which the simulator runs the processes.
  function automatic logic [63:0] advance(input logic [63:0] state);
    logic [63:0] next;
    next = state + 64'h9E37_79B9_7F4A_7C15;
    return next;
  endfunction

  function automatic logic [63:0] scramble(input logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z;
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    return scramble({32'(seed), 32'(stream)} ^ 64'h5851_F42D_4C95_7F2D);
  endfunction

  // ERROR REPORTING
  int error_count = 0;
  int error_limit = 12;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // CYCLE COUNT
  longint unsigned cycle = 0;

  // FORWARDING LIMIT
  // Kept by the case monitor where scripts/coverage binds it, and left at 0 in the
  // sign-off bench.
  bit case_monitor_bound = 0;
  int limit_violations = 0;
  int limit_latency = 0;                // latency of the latest bound pivot over the limit

  // +show_transfers prints every transfer on the row and descriptor streams.
  bit show_transfers = 0;

endpackage
