// Correctly rounded FP32 reciprocal by radix-4 digit recurrence, one digit per stage.
module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] operand,
  output logic        out_valid,
  output logic [31:0] result,
  output logic        error
);

  // Stage 0 decodes, stages 1 to 12 each take one quotient digit, the output stage rounds.
  localparam int DIGITS = 12;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // STAGE 0: DECODE
  // ==========================================================================

  // OPERAND DECODE
  logic [7:0]  exponent_field;
  logic [22:0] fraction;
  logic        operand_zero;
  logic        operand_special;
  logic        power_of_two;

  assign exponent_field = operand[30:23];
  assign fraction = operand[22:0];
  assign operand_zero = exponent_field == 8'h00;
  assign operand_special = exponent_field == 8'hFF;
  assign power_of_two = fraction == 23'd0;

  // DIVISOR TRIPLE
  logic [25:0] divisor_triple;

  assign divisor_triple = {3'b001, fraction} + {2'b01, fraction, 1'b0};

  // FIRST REMAINDER
  // The quotient of 2^48 by the significand starts with digit 1 (digit 2 for a power of
  // two, whose remainder is then 0), leaving 2^24 - divisor.
  logic [23:0] first_remainder;

  assign first_remainder = power_of_two ? 24'd0 : 24'h80_0000 - {1'b0, fraction};

  // RESULT EXPONENT
  logic [8:0] exponent_base;

  assign exponent_base = 9'd253 - {1'b0, exponent_field};

  // STAGE REGISTERS
  logic        valid_stage     [DIGITS+1];
  logic [23:0] remainder_stage [DIGITS+1];
  logic [23:0] quotient_stage  [DIGITS+1];
  logic [22:0] fraction_stage  [DIGITS+1];
  logic [25:0] triple_stage    [DIGITS+1];
  logic [8:0]  exponent_stage  [DIGITS+1];
  logic        sign_stage      [DIGITS+1];
  logic        power_stage     [DIGITS+1];
  logic        error_stage     [DIGITS+1];
  logic        nan_stage       [DIGITS+1];
  logic        infinite_stage  [DIGITS+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
    end else begin
      valid_stage[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    remainder_stage[0] <= first_remainder;
    fraction_stage[0] <= fraction;
    triple_stage[0] <= divisor_triple;
    exponent_stage[0] <= exponent_base;
    sign_stage[0] <= operand[31];
    power_stage[0] <= power_of_two;
    error_stage[0] <= operand_zero | operand_special;
    nan_stage[0] <= operand_special & ~power_of_two;
    infinite_stage[0] <= operand_special;
  end

  // ==========================================================================
  // STAGES 1 TO 12: ONE DIGIT EACH
  // ==========================================================================

  for (genvar s = 1; s <= DIGITS; s++) begin : g_stage
    logic [1:0]  digit;
    logic [23:0] next_remainder;

    reciprocal_step u_step (
      .remainder      (remainder_stage[s-1]),
      .divisor        ({1'b1, fraction_stage[s-1]}),
      .divisor_triple (triple_stage[s-1]),
      .digit          (digit),
      .next_remainder (next_remainder)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[s] <= 1'b0;
      end else begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end

    if (s == 1) begin : g_first
      always_ff @(posedge clk) begin
        quotient_stage[s] <= {22'd0, digit};
      end
    end else begin : g_later
      always_ff @(posedge clk) begin
        quotient_stage[s] <= {quotient_stage[s-1][21:0], digit};
      end
    end

    always_ff @(posedge clk) begin
      remainder_stage[s] <= next_remainder;
      fraction_stage[s] <= fraction_stage[s-1];
      triple_stage[s] <= triple_stage[s-1];
      exponent_stage[s] <= exponent_stage[s-1];
      sign_stage[s] <= sign_stage[s-1];
      power_stage[s] <= power_stage[s-1];
      error_stage[s] <= error_stage[s-1];
      nan_stage[s] <= nan_stage[s-1];
      infinite_stage[s] <= infinite_stage[s-1];
    end
  end

  // ==========================================================================
  // OUTPUT STAGE: ROUND, PACK
  // ==========================================================================

  // ROUND TO NEAREST EVEN
  // The quotient is 2^24 plus the 24 digit bits, so the leading one is implicit.
  logic [23:0] quotient;
  logic [23:0] kept;
  logic        round_up;
  logic [24:0] rounded;

  assign quotient = quotient_stage[DIGITS];
  assign kept = {1'b1, quotient[23:1]};
  assign round_up = quotient[0] & ((|remainder_stage[DIGITS]) | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};

  // EXPONENT RANGE
  // A power of two has the exact quotient 2^25 and so one more in the exponent.
  logic [8:0] exponent;
  logic       underflow;

  assign exponent = exponent_stage[DIGITS] + {8'd0, rounded[24] | power_stage[DIGITS]};
  assign underflow = $signed(exponent) < $signed(9'd1);

  // RESULT SELECT
  logic [31:0] packed_result;
  logic        sign;

  assign sign = sign_stage[DIGITS];

  always_comb begin
    if (nan_stage[DIGITS]) begin
      packed_result = CANONICAL_NAN;
    end else if (infinite_stage[DIGITS]) begin
      packed_result = {sign, 31'd0};
    end else if (error_stage[DIGITS]) begin
      packed_result = {sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {sign, 31'd0};
    end else begin
      packed_result = {sign, exponent[7:0], rounded[22:0]};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[DIGITS];
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
    error <= error_stage[DIGITS];
  end

endmodule
