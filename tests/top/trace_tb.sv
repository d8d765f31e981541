module trace_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trace_enable = 1'b1;
  logic        event_valid = 1'b0;
  logic [31:0] event_data = '0;
  logic        event_drop;
  logic        trace_valid;
  logic        trace_ready = 1'b0;
  logic [31:0] trace_data;

  trace dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .trace_enable (trace_enable),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_drop   (event_drop),
    .trace_valid  (trace_valid),
    .trace_ready  (trace_ready),
    .trace_data   (trace_data)
  );

  always #1 clk = !clk;

  int errors = 0;
  int drops = 0;
  logic [31:0] expected [$];
  logic [31:0] received [$];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // Events go in at the falling edge; a transfer is seen at the rising edge.
  always @(posedge clk) begin
    if (rst_n && trace_valid && trace_ready) received.push_back(trace_data);
    if (rst_n && event_drop) drops++;
  end

  // The reference buffer holds eight events, counting the one on the port. An
  // event that arrives while a full buffer sends one is dropped, and the port
  // register is refilled only in a cycle in which it is empty.
  bit model_valid = 1'b0;
  int model_stored = 0;

  task automatic step(input logic push, input logic ready);
    event_valid = push;
    event_data = $urandom;
    trace_ready = ready;
    #0.1;
    begin
      bit accept;
      bit load;
      bit from_store;
      bit store_write;
      accept = push && trace_enable && (model_stored + int'(model_valid) < 8);
      if (accept) expected.push_back(event_data);
      load = !model_valid && (model_stored > 0 || accept);
      from_store = !model_valid && model_stored > 0;
      store_write = accept && !(!model_valid && model_stored == 0);
      model_stored = model_stored + int'(store_write) - int'(from_store);
      model_valid = load || (model_valid && !ready);
    end
    @(negedge clk);
  endtask

  initial begin
    int expected_drops;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // ten events into a stalled buffer: eight kept, two dropped
    for (int i = 0; i < 10; i++) step(1'b1, 1'b0);
    step(1'b0, 1'b0);  // a drop is reported in the cycle after its event
    check(drops == 2, $sformatf("%0d drops after ten events into a stalled buffer", drops));
    for (int i = 0; i < 20; i++) step(1'b0, 1'b1);
    check(received.size() == 8, $sformatf("%0d events delivered, expected 8", received.size()));

    // random traffic, with TRACE_ENABLE toggling
    for (int i = 0; i < 20000; i++) begin
      if (i % 3000 == 2000) trace_enable = !trace_enable;
      step($urandom_range(99) < 50, $urandom_range(99) < 45);
    end
    trace_enable = 1'b1;
    for (int i = 0; i < 24; i++) step(1'b0, 1'b1);
    expected_drops = 0;
    check(received.size() == expected.size(), $sformatf("%0d events delivered, expected %0d", received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      check(received[i] == expected[i], $sformatf("event %0d: %08x, expected %08x", i, received[i], expected[i]));
    end
    check(drops > 100, "random traffic made drops");
    if (errors == 0) begin
      $display("PASS trace (%0d events, %0d drops)", received.size(), drops);
    end else begin
      $display("FAIL trace: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL trace: watchdog");
    $finish;
  end

endmodule
