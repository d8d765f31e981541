// Carries each decided entry beside the multiply-subtract and drives the lane output port.
module fill_insert
  import engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // COMPARE REGISTER
  input  logic step_entry,
  input  logic step_token,
  input  logic step_passthrough,
  input  logic [COL_W-1:0] step_column,
  input  logic [VALUE_W-1:0] step_addend,
  input  logic [LEN_W-1:0] step_length,
  input  logic [1:0] step_error,
  input  logic [ROW_W-1:0] step_row,
  input  logic [INDEX_W-1:0] step_index,
  input  logic step_forward,
  input  logic step_first,

  // MULTIPLY-SUBTRACT RESULT
  input  logic [VALUE_W-1:0] result,

  // OUTPUT PORT
  output logic out_valid,
  output logic [ENTRY_W-1:0] out_entry,
  output logic out_eor,
  output logic [LEN_W-1:0] out_len,
  output logic [1:0] out_error,
  output logic [ROW_W-1:0] out_row,
  output logic [INDEX_W-1:0] out_index,
  output logic out_fwd,
  output logic out_first
);

  localparam int STAGES = 4;                      // latency of multiply_subtract

  typedef struct packed {
    logic passthrough;
    logic [COL_W-1:0] column;
    logic [LEN_W-1:0] length;
    logic [1:0] error;
    logic [ROW_W-1:0] row;
    logic [INDEX_W-1:0] index;
    logic forward;
    logic first;
  } side_t;

  // SIDE PIPELINE
  // Stage s holds what the compare register held s cycles earlier. Values of
  // target-only entries travel separately and only when present, because they
  // bypass the arithmetic bit for bit.
  logic [STAGES:0] entry_valid;
  logic [STAGES:0] token_valid;
  logic [STAGES-1:0] copy_valid;
  side_t [STAGES:0] side;
  logic [STAGES:0][VALUE_W-1:0] copy_value;

  assign entry_valid[0] = step_entry;
  assign token_valid[0] = step_token;
  assign copy_valid[0] = step_entry && step_passthrough;
  assign side[0].passthrough = step_passthrough;
  assign side[0].column = step_column;
  assign side[0].length = step_length;
  assign side[0].error = step_error;
  assign side[0].row = step_row;
  assign side[0].index = step_index;
  assign side[0].forward = step_forward;
  assign side[0].first = step_first;
  assign copy_value[0] = step_addend;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic side_clk;
    logic copy_clk;

    clock_gate u_side_gate (
      .clk       (clk),
      .enable    (entry_valid[s-1] || token_valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (side_clk)
    );

    clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (copy_valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[s] <= 1'b0;
        token_valid[s] <= 1'b0;
      end else begin
        entry_valid[s] <= entry_valid[s-1];
        token_valid[s] <= token_valid[s-1];
      end
    end

    side_t side_register;
    logic [VALUE_W-1:0] copy_register;

    always_ff @(posedge side_clk) begin
      side_register <= side[s-1];
    end

    always_ff @(posedge copy_clk) begin
      copy_register <= copy_value[s-1];
    end

    assign side[s] = side_register;
    assign copy_value[s] = copy_register;

    if (s < STAGES) begin : g_copy
      assign copy_valid[s] = entry_valid[s] && side_register.passthrough;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (entry_valid[STAGES] || token_valid[STAGES]),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_eor <= 1'b0;
      out_fwd <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= entry_valid[STAGES];
      out_eor <= token_valid[STAGES];
      out_fwd <= (entry_valid[STAGES] || token_valid[STAGES]) && side[STAGES].forward;
      out_first <= (entry_valid[STAGES] || token_valid[STAGES]) && side[STAGES].first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_error <= '0;
    end else if (entry_valid[STAGES] || token_valid[STAGES]) begin
      out_error <= side[STAGES].error;
    end
  end

  always_ff @(posedge output_clk) begin
    out_entry[ENTRY_W-1:VALUE_W] <= side[STAGES].column;
    out_entry[VALUE_W-1:0] <= side[STAGES].passthrough ? copy_value[STAGES] : result;
    out_len <= side[STAGES].length;
    out_row <= side[STAGES].row;
    out_index <= side[STAGES].index;
  end

endmodule
