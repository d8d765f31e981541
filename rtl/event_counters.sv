// Status and error counters of the control registers, counted on clk.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,

  // events, at most one of each per cycle
  input  logic        desc_done,
  input  logic        row_done,
  input  logic        desc_rejected,
  input  logic        pivot_error,
  input  logic        lead_error,
  input  logic        overflow_error,
  input  logic        trace_drop,

  // clear levels from the axi_clk domain
  input  logic        clear_err_desc,
  input  logic        clear_err_pivot,
  input  logic        clear_err_lead,
  input  logic        clear_err_overflow,
  input  logic        clear_trace_drops,

  output logic [31:0] desc_done_count,
  output logic [31:0] rows_done_count,
  output logic [31:0] err_desc_count,
  output logic [31:0] err_pivot_count,
  output logic [31:0] err_lead_count,
  output logic [31:0] err_overflow_count,
  output logic [31:0] trace_drops_count
);

  // WRAPPING COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done_count <= '0;
      rows_done_count <= '0;
    end else begin
      desc_done_count <= desc_done_count + 32'(desc_done);
      rows_done_count <= rows_done_count + 32'(row_done);
    end
  end

  // SATURATING COUNTERS
  // A clear level lasts one axi_clk cycle, two clk cycles, and clears in both,
  // so an event in either of those cycles is not counted.
  logic [4:0]       increment;
  logic [4:0]       clear;
  logic [4:0][31:0] count;

  assign increment = {trace_drop, overflow_error, lead_error, pivot_error, desc_rejected};
  assign clear = {clear_trace_drops, clear_err_overflow, clear_err_lead, clear_err_pivot, clear_err_desc};

  for (genvar i = 0; i < 5; i++) begin : g_error
    always_ff @(posedge clk) begin
      if (!rst_n | clear[i]) begin
        count[i] <= '0;
      end else if (increment[i] & !(&count[i])) begin
        count[i] <= count[i] + 1'b1;
      end
    end
  end

  assign err_desc_count = count[0];
  assign err_pivot_count = count[1];
  assign err_lead_count = count[2];
  assign err_overflow_count = count[3];
  assign trace_drops_count = count[4];

endmodule
