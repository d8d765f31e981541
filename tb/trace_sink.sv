module trace_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trace_valid,
  output logic        trace_ready,
  input  logic [31:0] trace_data
);

  import bench_pkg::*;

  logic [31:0] received [$];
  longint unsigned last_event_cycle = 0;

  logic [63:0] random_state;
  logic        ready_q;
  logic        held;
  logic [31:0] held_data;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 3);
    ready_q = 1'b0;
    held = 1'b0;
    held_data = 32'd0;
  end

  function automatic bit chance(input int percent);
    random_state = advance(random_state);
    return (scramble(random_state) % 100) < 64'(percent);
  endfunction

  assign trace_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      held <= 1'b0;
    end else begin
      if (held && (!trace_valid || trace_data != held_data)) begin
        fail("trace: valid or data changed while valid and not ready");
      end
      held <= trace_valid && !trace_ready;
      held_data <= trace_data;
      if (trace_valid && trace_ready) begin
        received.push_back(trace_data);
        last_event_cycle = cycle;
      end
      ready_q <= !trace_hold && chance(trace_ready_percent);
    end
  end

  function automatic void clear();
    received.delete();
  endfunction

endmodule
