// Fused FP32 multiply-subtract, round(addend - multiplier * multiplicand), in four stages.
module multiply_subtract (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] addend,
  input  logic [31:0] multiplier,
  input  logic [31:0] multiplicand,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int PRODUCT_W = 49;
  localparam int FRAME_W = 76;
  localparam int SPAN_W = 98;
  localparam int WINDOW_W = 77;
  localparam logic [10:0] MAX_SHIFT = 11'd74;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // STAGE 1: DECODE, PARTIAL PRODUCTS, EXPONENTS
  // ==========================================================================

  // OPERAND DECODE
  logic addend_zero;
  logic addend_special;
  logic multiplier_zero;
  logic multiplier_special;
  logic multiplicand_zero;
  logic multiplicand_special;

  assign addend_zero = addend[30:23] == 8'h00;
  assign addend_special = addend[30:23] == 8'hFF;
  assign multiplier_zero = multiplier[30:23] == 8'h00;
  assign multiplier_special = multiplier[30:23] == 8'hFF;
  assign multiplicand_zero = multiplicand[30:23] == 8'h00;
  assign multiplicand_special = multiplicand[30:23] == 8'hFF;

  // SPECIAL OPERANDS
  logic any_nan;
  logic product_zero;
  logic product_infinite;
  logic addend_infinite;
  logic product_sign;         // sign of -(multiplier * multiplicand)
  logic subtract;             // magnitudes are subtracted
  logic invalid;

  assign any_nan = (addend_special & |addend[22:0])
                 | (multiplier_special & |multiplier[22:0])
                 | (multiplicand_special & |multiplicand[22:0]);
  assign product_zero = multiplier_zero | multiplicand_zero;
  assign product_infinite = multiplier_special | multiplicand_special;
  assign addend_infinite = addend_special;
  assign product_sign = ~(multiplier[31] ^ multiplicand[31]);
  assign subtract = addend[31] ^ product_sign;
  assign invalid = any_nan
                 | (product_infinite & product_zero)
                 | (product_infinite & addend_infinite & subtract);

  // SIGNIFICAND PRODUCT
  logic [23:0] multiplier_significand;
  logic [23:0] multiplicand_significand;
  logic [23:0] addend_significand;
  logic [PRODUCT_W-1:0] tree_row [5];

  assign multiplier_significand = multiplier_zero ? 24'd0 : {1'b1, multiplier[22:0]};
  assign multiplicand_significand = multiplicand_zero ? 24'd0 : {1'b1, multiplicand[22:0]};
  assign addend_significand = addend_zero ? 24'd0 : {1'b1, addend[22:0]};

  booth_product_tree u_product_tree (
    .multiplier   (multiplier_significand),
    .multiplicand (multiplicand_significand),
    .row0         (tree_row[0]),
    .row1         (tree_row[1]),
    .row2         (tree_row[2]),
    .row3         (tree_row[3]),
    .row4         (tree_row[4])
  );

  // ALIGNMENT SHIFT
  // The frame holds the product in bits 47:0 and, before its right shift, the addend in
  // bits 73:50. An addend above that position, or a zero product, pins the addend there
  // and the frame exponent follows the addend instead of the product.
  logic [10:0] exponent_sum;
  logic [10:0] shift_raw;
  logic        align_to_addend;
  logic [6:0]  shift;
  logic [10:0] exponent_base;

  assign exponent_sum = {3'b000, multiplier[30:23]} + {3'b000, multiplicand[30:23]};
  assign shift_raw = exponent_sum - {3'b000, addend[30:23]} - 11'd100;
  assign align_to_addend = product_zero | (~addend_zero & shift_raw[10]);
  assign shift = align_to_addend ? 7'd0
               : ($signed(shift_raw) > $signed(MAX_SHIFT)) ? MAX_SHIFT[6:0]
               : shift_raw[6:0];
  assign exponent_base = align_to_addend ? {3'b000, addend[30:23]} + 11'd1 : exponent_sum - 11'd99;

  // STAGE 1 REGISTERS
  logic                 valid_1;
  logic [PRODUCT_W-1:0] row_1 [5];
  logic [23:0]          addend_significand_1;
  logic [6:0]           shift_1;
  logic [10:0]          exponent_1;
  logic                 subtract_1;
  logic                 sign_1;
  logic                 nan_1;
  logic                 infinite_1;
  logic                 infinite_sign_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    row_1 <= tree_row;
    addend_significand_1 <= addend_significand;
    shift_1 <= shift;
    exponent_1 <= exponent_base;
    subtract_1 <= subtract;
    sign_1 <= product_sign;
    nan_1 <= invalid;
    infinite_1 <= product_infinite | addend_infinite;
    infinite_sign_1 <= product_infinite ? product_sign : addend[31];
  end

  // ==========================================================================
  // STAGE 2: PRODUCT ROWS, ADDEND ALIGNMENT, THREE-TO-TWO, ANTICIPATION
  // ==========================================================================

  // PRODUCT TO TWO ROWS
  logic [PRODUCT_W-1:0] four_sum;
  logic [PRODUCT_W-1:0] four_carry;
  logic [PRODUCT_W-1:0] three_sum;
  logic [PRODUCT_W-1:0] three_carry;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_a (
    .a     (row_1[0]),
    .b     (row_1[1]),
    .c     (row_1[2]),
    .sum   (four_sum),
    .carry (four_carry)
  );

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_b (
    .a     (four_sum),
    .b     (four_carry),
    .c     (row_1[3]),
    .sum   (three_sum),
    .carry (three_carry)
  );

  carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa_product_c (
    .a     (three_sum),
    .b     (three_carry),
    .c     (row_1[4]),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // PRODUCT EXTENSION
  // The rows add to the product modulo 2^49 and the product is below 2^48, so bit 48 of
  // their sum is 0. Their sum wraps past 2^49 exactly when either row has bit 48 set,
  // and that wrap is taken back by sign-extending one row with that flag.
  logic                 product_wrap;
  logic [FRAME_W-1:0]   frame_sum;
  logic [FRAME_W-1:0]   frame_carry;

  assign product_wrap = product_sum[48] | product_carry[48];
  assign frame_sum = {{(FRAME_W - PRODUCT_W){1'b0}}, product_sum};
  assign frame_carry = {{(FRAME_W - PRODUCT_W){product_wrap}}, product_carry};

  // ADDEND ALIGNMENT
  logic [SPAN_W-1:0]  addend_span;
  logic               addend_sticky;
  logic [FRAME_W-1:0] addend_term;

  assign addend_span = {addend_significand_1, 74'd0} >> shift_1;
  assign addend_sticky = |addend_span[23:0];
  assign addend_term = {2'b00, addend_span[97:24]} ^ {FRAME_W{subtract_1}};

  // THREE-TO-TWO
  logic [FRAME_W-1:0] total_sum;
  logic [FRAME_W-1:0] total_carry;

  carry_save_adder #(.WIDTH(FRAME_W)) u_csa_frame (
    .a     (frame_sum),
    .b     (frame_carry),
    .c     (addend_term),
    .sum   (total_sum),
    .carry (total_carry)
  );

  // LEADING ZERO ANTICIPATION
  // The indicator string is formed from the two addends a stage ahead of their sum. Its
  // leading one at position q puts the leading one of the sum, or of its complement, at q
  // or q-1. The missing +1 can carry one place higher, but only for a power of two.
  logic [FRAME_W-1:0] propagate;
  logic [FRAME_W-1:0] generate_bit;
  logic [FRAME_W-1:0] kill;
  logic [FRAME_W-1:0] propagate_above;
  logic [FRAME_W-1:0] generate_below;
  logic [FRAME_W-1:0] kill_below;
  logic [FRAME_W-1:0] indicator;

  assign propagate = total_sum ^ total_carry;
  assign generate_bit = total_sum & total_carry;
  assign kill = ~(total_sum | total_carry);
  assign propagate_above = {propagate[FRAME_W-1], propagate[FRAME_W-1:1]};
  assign generate_below = {generate_bit[FRAME_W-2:0], 1'b0};
  assign kill_below = {kill[FRAME_W-2:0], 1'b1};
  assign indicator = (propagate_above & ((generate_bit & ~kill_below) | (kill & ~generate_below)))
                   | (~propagate_above & ((kill & ~kill_below) | (generate_bit & ~generate_below)));

  // STAGE 2 REGISTERS
  logic               valid_2;
  logic [FRAME_W-1:0] sum_2;
  logic [FRAME_W-1:0] carry_2;
  logic [FRAME_W-1:0] indicator_2;
  logic               sticky_2;
  logic [10:0]        exponent_2;
  logic               subtract_2;
  logic               sign_2;
  logic               nan_2;
  logic               infinite_2;
  logic               infinite_sign_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    sum_2 <= total_sum;
    carry_2 <= total_carry;
    indicator_2 <= indicator;
    sticky_2 <= addend_sticky;
    exponent_2 <= exponent_1;
    subtract_2 <= subtract_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
  end

  // ==========================================================================
  // STAGE 3: ADDITION, LEADING ZEROS, COARSE SHIFT
  // ==========================================================================

  // CARRY-PROPAGATE ADDITION
  // A subtracted addend enters as its ones' complement. When no addend bits were shifted
  // out, a positive difference needs the missing +1 and a negative one is the complement
  // of the sum. Shifted-out bits only occur when the product dominates, and then the
  // ones' complement sum is the truncated difference with a sticky remainder.
  logic [FRAME_W-1:0] sum_plain;
  logic [FRAME_W-1:0] sum_incremented;
  logic               negative;
  logic               exact_subtract;
  logic [FRAME_W-1:0] magnitude;
  logic               magnitude_sign;

  // The carry vector has bit 0 clear, so setting it adds the +1 without a second carry chain.
  assign sum_plain = sum_2 + carry_2;
  assign sum_incremented = sum_2 + {carry_2[FRAME_W-1:1], 1'b1};
  assign negative = sum_plain[FRAME_W-1];
  assign exact_subtract = subtract_2 & ~sticky_2;

  always_comb begin
    if (!exact_subtract) begin
      magnitude = sum_plain;
    end else if (negative) begin
      magnitude = ~sum_plain;
    end else begin
      magnitude = sum_incremented;
    end
  end

  assign magnitude_sign = sign_2 ^ (exact_subtract & negative);

  // LEADING ZEROS
  // A stop bit below the indicator limits the count to 76, the shift that brings
  // position -1 to the window top.
  logic [6:0] shift_count;

  leading_zero_count #(.COUNT_W(7)) u_leading_zeros (
    .value ({indicator_2, 1'b1, 51'd0}),
    .count (shift_count)
  );

  // COARSE SHIFT
  // The predicted leading one goes to bit 75 of a 77-bit window, so the true one lands
  // at bit 76, 75 or 74.
  logic [WINDOW_W-1:0] coarse;

  assign coarse = {1'b0, magnitude} << {shift_count[6:4], 4'b0000};

  // STAGE 3 REGISTERS
  logic                valid_3;
  logic [WINDOW_W-1:0] coarse_3;
  logic [6:0]          shift_count_3;
  logic                sticky_3;
  logic [10:0]         exponent_3;
  logic                sign_3;
  logic                zero_sign_3;
  logic                nan_3;
  logic                infinite_3;
  logic                infinite_sign_3;

  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    coarse_3 <= coarse;
    shift_count_3 <= shift_count;
    sticky_3 <= sticky_2;
    exponent_3 <= exponent_2;
    sign_3 <= magnitude_sign;
    zero_sign_3 <= sign_2 & ~subtract_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
  end

  // ==========================================================================
  // STAGE 4: FINE SHIFT, ROUND, PACK
  // ==========================================================================

  // FINE SHIFT AND WINDOW
  // A leading one at bit 76 only comes from a power of two, and the low window then gives
  // it a zero fraction.
  logic [WINDOW_W-1:0] normalized;
  logic                power_of_two;
  logic                high;
  logic                magnitude_zero;
  logic [23:0]         kept;
  logic                guard;

  assign normalized = coarse_3 << shift_count_3[3:0];
  assign power_of_two = normalized[76];
  assign high = normalized[75];
  assign magnitude_zero = ~(normalized[76] | normalized[75] | normalized[74]);
  assign kept = high ? normalized[75:52] : normalized[74:51];
  assign guard = high ? normalized[51] : normalized[50];

  // STICKY BEFORE THE SHIFT
  // The bits that end up below the guard bit are picked from the coarse vector with a mask
  // decoded from the shift amount, so the wide OR runs beside the shifter.
  logic [50:0] below_low;
  logic [50:0] below_high;
  logic        sticky_low;
  logic        sticky_high;
  logic        sticky;

  for (genvar i = 0; i <= 50; i++) begin : g_sticky_mask
    assign below_low[i] = 7'(i) + {3'b000, shift_count_3[3:0]} <= 7'd49;
    assign below_high[i] = 7'(i) + {3'b000, shift_count_3[3:0]} <= 7'd50;
  end

  assign sticky_low = |(coarse_3[50:0] & below_low);
  assign sticky_high = |(coarse_3[50:0] & below_high);
  assign sticky = sticky_3 | (high ? sticky_high : sticky_low);

  // ROUND TO NEAREST EVEN
  logic        round_up;
  logic [24:0] incremented;
  logic [24:0] rounded;

  assign round_up = guard & (sticky | kept[0]);
  assign incremented = {1'b0, kept} + 25'd1;
  assign rounded = round_up ? incremented : {1'b0, kept};

  // EXPONENT RANGE
  // The three exponents and their range flags are formed beside the rounding, and the
  // window position and the carry out of the rounding pick one.
  logic [10:0] exponent_shifted;
  logic [10:0] exponent_option [3];
  logic [2:0]  underflow_option;
  logic [2:0]  overflow_option;
  logic [1:0]  exponent_select;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign exponent_shifted = exponent_3 - {4'd0, shift_count_3};

  for (genvar k = 0; k < 3; k++) begin : g_exponent
    assign exponent_option[k] = exponent_shifted + 11'(k);
    assign underflow_option[k] = $signed(exponent_option[k]) < $signed(11'd1);
    assign overflow_option[k] = $signed(exponent_option[k]) > $signed(11'd254);
  end

  always_comb begin
    if (power_of_two || (high && rounded[24])) begin
      exponent_select = 2'd2;
    end else if (high || rounded[24]) begin
      exponent_select = 2'd1;
    end else begin
      exponent_select = 2'd0;
    end
  end

  assign exponent = exponent_option[exponent_select][7:0];
  assign underflow = underflow_option[exponent_select];
  assign overflow = overflow_option[exponent_select];

  // RESULT SELECT
  logic [31:0] packed_result;

  always_comb begin
    if (nan_3) begin
      packed_result = CANONICAL_NAN;
    end else if (infinite_3) begin
      packed_result = {infinite_sign_3, 8'hFF, 23'd0};
    end else if (magnitude_zero) begin
      packed_result = {zero_sign_3, 31'd0};
    end else if (underflow) begin
      packed_result = {sign_3, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_3, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_3, exponent, rounded[22:0]};
    end
  end

  // STAGE 4 REGISTERS
  always_ff @(posedge clk) begin
    out_valid <= valid_3;
    result <= packed_result;
  end

endmodule
