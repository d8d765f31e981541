`timescale 1ns / 1ps

module lane_tb;

  // The lane clears at the first edge that sees its rst_n port low.
  localparam int FIRST_SAMPLE = 2;
  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = '0;
  logic [3:0]   cmd_tag = '0;
  logic [1:0]   cmd_count = '0;
  logic [1:0]   cmd_slot = '0;
  logic [19:0]  cmd_row = '0;
  logic [7:0]   cmd_len = '0;
  logic [4:0]   cmd_index = '0;
  logic         cmd_aligned = 1'b1;
  logic         cmd_credit = 1'b0;
  logic         load_valid = 1'b0;
  logic [255:0] load_data = '0;
  logic [1:0]   load_slot = '0;
  logic         load_last = 1'b0;
  logic         load_credit;
  logic         pivot_valid = 1'b0;
  logic [47:0]  pivot_entry = '0;
  logic         pivot_last = 1'b0;
  logic         pivot_recip_valid = 1'b0;
  logic [31:0]  pivot_recip = '0;
  logic         pivot_error = 1'b0;
  logic         out_valid;
  logic [47:0]  out_entry;
  logic         out_eor;
  logic [7:0]   out_len;
  logic [1:0]   out_error;
  logic [19:0]  out_row;
  logic [4:0]   out_index;
  logic         out_fwd;
  logic         out_first;
  logic [3:0]   out_tag;
  logic         out_capture_valid;
  logic         out_capture_ok;
  logic [1:0]   scan_out;

  lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (2'b0),
    .scan_out          (scan_out),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_count         (cmd_count),
    .cmd_slot          (cmd_slot),
    .cmd_row           (cmd_row),
    .cmd_len           (cmd_len),
    .cmd_index         (cmd_index),
    .cmd_aligned       (cmd_aligned),
    .cmd_credit        (cmd_credit),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .load_credit       (load_credit),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (out_valid),
    .out_entry         (out_entry),
    .out_eor           (out_eor),
    .out_len           (out_len),
    .out_error         (out_error),
    .out_row           (out_row),
    .out_index         (out_index),
    .out_fwd           (out_fwd),
    .out_first         (out_first),
    .out_tag           (out_tag),
    .out_capture_valid (out_capture_valid),
    .out_capture_ok    (out_capture_ok)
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
      known("out_valid", out_valid, clk_edge + 1);
      known("out_eor", out_eor, clk_edge + 1);
      known("out_error", out_error, clk_edge + 1);
      known("out_fwd", out_fwd, clk_edge + 1);
      known("out_first", out_first, clk_edge + 1);
      known("out_tag", out_tag, clk_edge + 1);
      known("out_capture_valid", out_capture_valid, clk_edge + 1);
      known("out_capture_ok", out_capture_ok, clk_edge + 1);
      known("load_credit", load_credit, clk_edge + 1);
      known("scan_out", scan_out, clk_edge + 1);
      if (out_valid === 1'b1 || out_eor === 1'b1) begin
        known("out_row@valid", out_row, clk_edge + 1);
        known("out_index@valid", out_index, clk_edge + 1);
      end
      if (out_valid === 1'b1) begin
        known("out_entry@valid", out_entry, clk_edge + 1);
      end
      if (out_eor === 1'b1) begin
        known("out_len@eor", out_len, clk_edge + 1);
      end
    end
  end

  // RESULTS
  // Pivot (0, 2.0) (5, 1.0) and target (0, 4.0) (7, 1.0) give (5, -2.0) (7, 1.0).
  localparam logic [47:0] PIVOT_LEAD = {16'd0, 32'h4000_0000};
  localparam logic [47:0] PIVOT_NEXT = {16'd5, 32'h3F80_0000};
  localparam logic [47:0] TARGET_LEAD = {16'd0, 32'h4080_0000};
  localparam logic [47:0] TARGET_NEXT = {16'd7, 32'h3F80_0000};
  localparam logic [47:0] RESULT_FILL = {16'd5, 32'hC000_0000};
  localparam logic [47:0] RESULT_KEPT = {16'd7, 32'h3F80_0000};

  logic [47:0] results [$];
  int          tokens = 0;
  int          good_tokens = 0;

  always @(posedge clk) begin
    cmd_credit <= rst_n && (out_valid === 1'b1 || out_eor === 1'b1);
    if (rst_n && out_valid === 1'b1) begin
      results.push_back(out_entry);
    end
    if (rst_n && out_eor === 1'b1) begin
      tokens++;
      if (out_len === 8'd2 && out_error === 2'd0 && out_row === 20'd2 && out_index === 5'd3) begin
        good_tokens++;
      end
    end
  end

  // STIMULUS
  task automatic command(logic [1:0] op, logic [1:0] count, logic [1:0] slot, logic [19:0] row,
                         logic [7:0] length, logic [4:0] index);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_tag <= 4'd0;
    cmd_count <= count;
    cmd_slot <= slot;
    cmd_row <= row;
    cmd_len <= length;
    cmd_index <= index;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic broadcast(logic [47:0] entry, logic last);
    pivot_valid <= 1'b1;
    pivot_entry <= entry;
    pivot_last <= last;
    @(posedge clk);
    pivot_valid <= 1'b0;
    pivot_last <= 1'b0;
  endtask

  // MAIN
  initial begin
    int started;

    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    command(2'd0, 2'd1, 2'd0, 20'd0, 8'd0, 5'd0);
    command(2'd1, 2'd0, 2'd0, 20'd2, 8'd2, 5'd3);

    load_valid <= 1'b1;
    load_data <= {160'b0, TARGET_NEXT, TARGET_LEAD};
    load_slot <= 2'd0;
    load_last <= 1'b1;
    @(posedge clk);
    load_valid <= 1'b0;
    load_last <= 1'b0;

    broadcast(PIVOT_LEAD, 1'b0);
    broadcast(PIVOT_NEXT, 1'b1);
    pivot_recip_valid <= 1'b1;
    pivot_recip <= 32'h3F00_0000;
    @(posedge clk);
    pivot_recip_valid <= 1'b0;

    started = clk_edge;
    while (tokens == 0 && clk_edge - started < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (tokens != 1 || good_tokens != 1) begin
      errors++;
      $display("FOURSTATE %0d end-of-row tokens, %0d as expected", tokens, good_tokens);
    end
    if (results.size() != 2 || results[0] !== RESULT_FILL || results[1] !== RESULT_KEPT) begin
      errors++;
      $display("FOURSTATE %0d result entries, expected %h %h", results.size(), RESULT_FILL, RESULT_KEPT);
      foreach (results[i]) begin
        $display("FOURSTATE result entry %h", results[i]);
      end
    end
    if (out_tag !== 4'd0) begin
      errors++;
      $display("FOURSTATE out_tag is %b after the descriptor", out_tag);
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS lane: %0d clk samples from edge %0d, one target merged", samples, FIRST_SAMPLE);
    end else begin
      $display("FOURSTATE FAIL lane: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #((IDLE_CYCLES + TIMEOUT_CYCLES + 500) * 1.0);
    $display("FOURSTATE FAIL lane: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
