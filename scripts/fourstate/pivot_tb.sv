`timescale 1ns / 1ps

module pivot_tb;

  // The pivot partition registers its rst_n port once, so it clears at the
  // second edge that sees the port low.
  localparam int FIRST_SAMPLE = 3;
  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 2000;

  localparam logic [2:0] LOOKUP = 3'd0;
  localparam logic [2:0] RESERVE = 3'd1;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] CLAIM = 3'd4;
  localparam logic [2:0] BROADCAST = 3'd5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic [47:0] fill_entry = '0;
  logic        fill_last = 1'b0;
  logic        fill_empty = 1'b0;
  logic        fill_buffer = 1'b0;
  logic        fill_direct = 1'b0;
  logic        sb_valid = 1'b0;
  logic [2:0]  sb_op = '0;
  logic [19:0] sb_row = '0;
  logic [4:0]  sb_index = '0;
  logic [1:0]  sb_state = '0;
  logic        sb_buffer = 1'b0;
  logic        sb_resp_valid;
  logic        sb_resp_hit;
  logic [4:0]  sb_resp_index;
  logic [1:0]  sb_resp_state;
  logic [1:0]  sb_buffer_free;
  logic        sb_bcast_busy;
  logic        pivot_valid;
  logic [47:0] pivot_entry;
  logic        pivot_last;
  logic        pivot_recip_valid;
  logic [31:0] pivot_recip;
  logic        pivot_error;
  logic        pivot_error_event;
  logic [1:0]  scan_out;

  pivot dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (2'b0),
    .scan_out          (scan_out),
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

  // CLOCK AND RESET
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  int clk_edge = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;

  initial begin
    #(RESET_EDGES * 1.0);
    rst_n = 1'b1;
  end

  // UNKNOWN CHECKS
  int errors = 0;
  int samples = 0;

  task automatic known(string name, logic [255:0] value, int edge_number);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 2000) begin
        $display("FOURSTATE X %s at clk edge %0d value %0b", name, edge_number, value);
      end
    end
  endtask

  always @(posedge clk) begin
    if (clk_edge + 1 >= FIRST_SAMPLE) begin
      samples++;
      known("sb_resp_valid", sb_resp_valid, clk_edge + 1);
      known("sb_resp_hit", sb_resp_hit, clk_edge + 1);
      known("sb_resp_state", sb_resp_state, clk_edge + 1);
      known("sb_buffer_free", sb_buffer_free, clk_edge + 1);
      known("sb_bcast_busy", sb_bcast_busy, clk_edge + 1);
      known("pivot_valid", pivot_valid, clk_edge + 1);
      known("pivot_last", pivot_last, clk_edge + 1);
      known("pivot_recip_valid", pivot_recip_valid, clk_edge + 1);
      known("pivot_error", pivot_error, clk_edge + 1);
      known("pivot_error_event", pivot_error_event, clk_edge + 1);
      known("scan_out", scan_out, clk_edge + 1);
      if (sb_resp_valid === 1'b1 && sb_resp_hit === 1'b1) begin
        known("sb_resp_index@hit", sb_resp_index, clk_edge + 1);
      end
      if (pivot_valid === 1'b1) begin
        known("pivot_entry@valid", pivot_entry, clk_edge + 1);
      end
      if (pivot_recip_valid === 1'b1 && pivot_error === 1'b0) begin
        known("pivot_recip@valid", pivot_recip, clk_edge + 1);
      end
    end
  end

  // RESULTS
  // Pivot row (0, 2.0) (5, 1.0) is broadcast with the reciprocal 0.5.
  localparam logic [47:0] PIVOT_LEAD = {16'd0, 32'h4000_0000};
  localparam logic [47:0] PIVOT_NEXT = {16'd5, 32'h3F80_0000};

  logic [47:0] broadcast_entries [$];
  logic        broadcast_lasts [$];
  logic [31:0] reciprocals [$];
  logic [7:0]  responses [$];

  always @(posedge clk) begin
    if (rst_n && pivot_valid === 1'b1) begin
      broadcast_entries.push_back(pivot_entry);
      broadcast_lasts.push_back(pivot_last);
    end
    if (rst_n && pivot_recip_valid === 1'b1) begin
      reciprocals.push_back(pivot_error === 1'b0 ? pivot_recip : 32'hFFFF_FFFF);
    end
    if (rst_n && sb_resp_valid === 1'b1) begin
      responses.push_back({sb_resp_hit, sb_resp_hit === 1'b1 ? {sb_resp_index, sb_resp_state} : 7'd0});
    end
  end

  // STIMULUS
  task automatic command(logic [2:0] op, logic [19:0] row, logic [4:0] index);
    sb_valid <= 1'b1;
    sb_op <= op;
    sb_row <= row;
    sb_index <= index;
    sb_state <= 2'd0;
    sb_buffer <= 1'b0;
    @(posedge clk);
    sb_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic fill(logic [47:0] entry, logic last);
    fill_valid <= 1'b1;
    fill_entry <= entry;
    fill_last <= last;
    fill_buffer <= 1'b0;
    fill_direct <= 1'b0;
    @(posedge clk);
    fill_valid <= 1'b0;
    fill_last <= 1'b0;
  endtask

  // MAIN
  initial begin
    int started;

    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    command(LOOKUP, 20'd2, 5'd0);
    command(RESERVE, 20'd2, 5'd3);
    command(LOOKUP, 20'd2, 5'd0);
    command(CLAIM, 20'd0, 5'd0);
    fill(PIVOT_LEAD, 1'b0);
    fill(PIVOT_NEXT, 1'b1);
    repeat (40) @(posedge clk);
    command(BROADCAST, 20'd0, 5'd0);

    started = clk_edge;
    while (reciprocals.size() == 0 && clk_edge - started < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    command(RELEASE, 20'd0, 5'd3);
    command(LOOKUP, 20'd2, 5'd0);
    repeat (40) @(posedge clk);

    if (responses.size() != 3 || responses[0] !== 8'h00 || responses[1] !== {1'b1, 5'd3, 2'd0}
        || responses[2] !== 8'h00) begin
      errors++;
      $display("FOURSTATE %0d lookup responses, expected miss, hit on index 3, miss", responses.size());
    end
    if (broadcast_entries.size() != 2 || broadcast_entries[0] !== PIVOT_LEAD || broadcast_entries[1] !== PIVOT_NEXT
        || broadcast_lasts[0] !== 1'b0 || broadcast_lasts[1] !== 1'b1) begin
      errors++;
      $display("FOURSTATE %0d broadcast entries, expected %h %h", broadcast_entries.size(), PIVOT_LEAD, PIVOT_NEXT);
    end
    if (reciprocals.size() != 1 || reciprocals[0] !== 32'h3F00_0000) begin
      errors++;
      $display("FOURSTATE %0d reciprocals, expected 3f000000", reciprocals.size());
    end
    if (sb_buffer_free !== 2'b11 || sb_bcast_busy !== 1'b0) begin
      errors++;
      $display("FOURSTATE buffers free %b, broadcast busy %b at the end", sb_buffer_free, sb_bcast_busy);
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS pivot: %0d clk samples from edge %0d, one pivot staged and broadcast", samples, FIRST_SAMPLE);
    end else begin
      $display("FOURSTATE FAIL pivot: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #((IDLE_CYCLES + TIMEOUT_CYCLES + 500) * 1.0);
    $display("FOURSTATE FAIL pivot: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
