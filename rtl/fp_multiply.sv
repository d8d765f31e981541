// FP32 multiply with round to nearest even and flush to zero, in three stages.
module fp_multiply (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam int PRODUCT_W = 49;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // STAGE 1: DECODE, PARTIAL PRODUCTS, FIRST COMPRESSION
  // ==========================================================================

  // OPERAND DECODE
  logic a_zero;
  logic a_special;
  logic b_zero;
  logic b_special;
  logic any_nan;
  logic any_zero;
  logic any_infinite;

  assign a_zero = a[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_zero = b[30:23] == 8'h00;
  assign b_special = b[30:23] == 8'hFF;
  assign any_nan = (a_special & |a[22:0]) | (b_special & |b[22:0]);
  assign any_zero = a_zero | b_zero;
  assign any_infinite = a_special | b_special;

  // SIGNIFICAND PRODUCT
  logic [PRODUCT_W-1:0] tree_row [5];

  booth_product_tree u_product_tree (
    .multiplier   ({1'b1, a[22:0]}),
    .multiplicand ({1'b1, b[22:0]}),
    .row0         (tree_row[0]),
    .row1         (tree_row[1]),
    .row2         (tree_row[2]),
    .row3         (tree_row[3]),
    .row4         (tree_row[4])
  );

  // FIVE TO FOUR
  logic [PRODUCT_W-1:0] four_row [4];

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_a (
    .a     (tree_row[0]),
    .b     (tree_row[1]),
    .c     (tree_row[2]),
    .sum   (four_row[0]),
    .carry (four_row[1])
  );

  assign four_row[2] = tree_row[3];
  assign four_row[3] = tree_row[4];

  // EXPONENT
  logic [9:0] exponent_base;

  assign exponent_base = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // STAGE 1 REGISTERS
  logic                 valid_1;
  logic [PRODUCT_W-1:0] row_1 [4];
  logic [9:0]           exponent_1;
  logic                 sign_1;
  logic                 nan_1;
  logic                 infinite_1;
  logic                 zero_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    row_1 <= four_row;
    exponent_1 <= exponent_base;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= any_nan | (any_infinite & any_zero);
    infinite_1 <= any_infinite;
    zero_1 <= any_zero;
  end

  // ==========================================================================
  // STAGE 2: PRODUCT
  // ==========================================================================

  // FOUR TO TWO
  logic [PRODUCT_W-1:0] three_sum;
  logic [PRODUCT_W-1:0] three_carry;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_b (
    .a     (row_1[0]),
    .b     (row_1[1]),
    .c     (row_1[2]),
    .sum   (three_sum),
    .carry (three_carry)
  );

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_c (
    .a     (three_sum),
    .b     (three_carry),
    .c     (row_1[3]),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // CARRY-PROPAGATE ADDITION
  logic [47:0] significand_product;

  assign significand_product = product_sum[47:0] + product_carry[47:0];

  // STAGE 2 REGISTERS
  logic        valid_2;
  logic [47:0] product_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        nan_2;
  logic        infinite_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    product_2 <= significand_product;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    zero_2 <= zero_1;
  end

  // ==========================================================================
  // STAGE 3: NORMALIZE, ROUND, PACK
  // ==========================================================================

  // NORMALIZE
  logic        high;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;

  assign high = product_2[47];
  assign kept = high ? product_2[47:24] : product_2[46:23];
  assign guard = high ? product_2[23] : product_2[22];
  assign sticky = high ? |product_2[22:0] : |product_2[21:0];

  // ROUND TO NEAREST EVEN
  logic        round_up;
  logic [24:0] incremented;
  logic [24:0] rounded;

  assign round_up = guard & (sticky | kept[0]);
  assign incremented = {1'b0, kept} + 25'd1;
  assign rounded = round_up ? incremented : {1'b0, kept};

  // EXPONENT RANGE
  // The exponents for a normalization and rounding carry of 0, 1 or 2 and their range
  // flags are formed beside the rounding, and the two carries pick one.
  logic [9:0] exponent_option [3];
  logic [2:0] underflow_option;
  logic [2:0] overflow_option;
  logic [1:0] exponent_select;
  logic [7:0] exponent;
  logic       underflow;
  logic       overflow;

  for (genvar k = 0; k < 3; k++) begin : g_exponent
    assign exponent_option[k] = exponent_2 + 10'(k);
    assign underflow_option[k] = $signed(exponent_option[k]) < $signed(10'd1);
    assign overflow_option[k] = $signed(exponent_option[k]) > $signed(10'd254);
  end

  assign exponent_select = {1'b0, high} + {1'b0, rounded[24]};
  assign exponent = exponent_option[exponent_select][7:0];
  assign underflow = underflow_option[exponent_select];
  assign overflow = overflow_option[exponent_select];

  // RESULT SELECT
  logic [31:0] packed_product;

  always_comb begin
    if (nan_2) begin
      packed_product = CANONICAL_NAN;
    end else if (infinite_2) begin
      packed_product = {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || underflow) begin
      packed_product = {sign_2, 31'd0};
    end else if (overflow) begin
      packed_product = {sign_2, 8'hFF, 23'd0};
    end else begin
      packed_product = {sign_2, exponent, rounded[22:0]};
    end
  end

  // STAGE 3 REGISTERS
  always_ff @(posedge clk) begin
    out_valid <= valid_2;
    product <= packed_product;
  end

endmodule
