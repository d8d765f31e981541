// Trace event buffer of eight entries that drops and counts events arriving when it is full.
module trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        trace_enable,

  input  logic        event_valid,
  input  logic [31:0] event_data,
  output logic        event_drop,

  output logic        trace_valid,
  input  logic        trace_ready,
  output logic [31:0] trace_data
);

  localparam int STORE = 7;
  localparam int POINTER_W = 3;

  // BUFFER
  // The output register is the eighth entry, and seven more wait behind it in
  // a circular store.
  logic [31:0]          store [STORE];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] stored;
  logic                 push;
  logic                 accept;
  logic                 from_store;
  logic                 store_write;
  logic [31:0]          store_head;

  // The output register is refilled only in a cycle in which it is empty, so
  // trace_ready reaches trace_valid alone. That sends at most one event every
  // two cycles, far above the event rate. Space is counted without the entry
  // that leaves in this cycle.
  logic load;

  assign push = event_valid & trace_enable;
  assign accept = push & ((4'(stored) + 4'(trace_valid)) < 4'(STORE + 1));
  assign load = !trace_valid & ((stored != '0) | accept);
  assign from_store = !trace_valid & (stored != '0);
  assign store_write = accept & !(!trace_valid & (stored == '0));

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store[i] & {32{head == POINTER_W'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      trace_valid <= 1'b0;
    end else begin
      if (from_store) begin
        head <= (head == POINTER_W'(STORE - 1)) ? '0 : head + 1'b1;
      end
      if (store_write) begin
        tail <= (tail == POINTER_W'(STORE - 1)) ? '0 : tail + 1'b1;
      end
      stored <= stored + POINTER_W'(store_write) - POINTER_W'(from_store);
      trace_valid <= load | (trace_valid & !trace_ready);
    end
  end

  // A drop is counted a cycle late from a register, because trace_enable
  // comes from the far end of the band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_drop <= 1'b0;
    end else begin
      event_drop <= push & !accept;
    end
  end

  // The output register is reset so that trace_data is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_data <= '0;
    end else if (load) begin
      trace_data <= (stored != '0) ? store_head : event_data;
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic        entry_clk;
    logic [31:0] entry;

    // trace entry gate
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store_write & (tail == POINTER_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= event_data;
    end

    assign store[i] = entry;
  end

endmodule
