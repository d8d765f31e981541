package fp32_reference_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // OPERAND CLASSES
  typedef enum logic [1:0] {
    CLASS_ZERO,
    CLASS_NORMAL,
    CLASS_INFINITY,
    CLASS_NAN
  } operand_class_t;

  // Exponent field 0 is taken as a zero of the same sign, so subnormal operands flush here.
  function automatic operand_class_t classify(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return CLASS_ZERO;
    end
    if (value[30:23] == 8'hFF) begin
      return (value[22:0] == 23'd0) ? CLASS_INFINITY : CLASS_NAN;
    end
    return CLASS_NORMAL;
  endfunction

  function automatic logic [23:0] significand(input logic [31:0] value);
    return {1'b1, value[22:0]};
  endfunction

  // Exponent of the significand's least significant bit for a normal operand.
  function automatic int low_exponent(input logic [31:0] value);
    return int'(value[30:23]) - 150;
  endfunction

  function automatic logic [31:0] signed_zero(input logic sign);
    return {sign, 31'd0};
  endfunction

  function automatic logic [31:0] signed_infinity(input logic sign);
    return {sign, 8'hFF, 23'd0};
  endfunction

  // ROUNDING
  // The value is magnitude * 2^exponent, rounded once to 24 significant bits with an
  // unbounded exponent, then flushed below 2^-126 and saturated to infinity above the
  // largest exponent. Callers fold any discarded bits into a sticky least significant
  // bit at least two places below the rounding point.
  function automatic logic [31:0] round_and_pack(input logic sign, input logic [255:0] magnitude,
                                                 input int exponent);
    int msb;
    int shift;
    int result_exponent;
    logic [255:0] shifted;
    logic [255:0] below;
    logic [24:0] mantissa;
    logic guard;
    logic sticky;

    msb = -1;
    for (int i = 255; i >= 0; i--) begin
      if (magnitude[i] && msb < 0) begin
        msb = i;
      end
    end
    if (msb < 0) begin
      return signed_zero(sign);
    end

    result_exponent = msb + exponent;
    if (msb > 23) begin
      shift = msb - 23;
      shifted = magnitude >> shift;
      mantissa = {1'b0, shifted[23:0]};
      guard = magnitude[shift - 1];
      below = magnitude & ((256'd1 << (shift - 1)) - 256'd1);
      sticky = |below;
      if (guard && (sticky || mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
      if (mantissa[24]) begin
        mantissa = 25'h080_0000;
        result_exponent = result_exponent + 1;
      end
    end else begin
      shifted = magnitude << (23 - msb);
      mantissa = {1'b0, shifted[23:0]};
    end

    if (result_exponent < -126) begin
      return signed_zero(sign);
    end
    if (result_exponent > 127) begin
      return signed_infinity(sign);
    end
    return {sign, 8'(result_exponent + 127), mantissa[22:0]};
  endfunction

  // MULTIPLY
  function automatic logic [31:0] multiply(input logic [31:0] a, input logic [31:0] b);
    operand_class_t class_a;
    operand_class_t class_b;
    logic sign;
    logic [255:0] product;

    class_a = classify(a);
    class_b = classify(b);
    sign = a[31] ^ b[31];
    if (class_a == CLASS_NAN || class_b == CLASS_NAN) begin
      return CANONICAL_NAN;
    end
    if ((class_a == CLASS_INFINITY && class_b == CLASS_ZERO) || (class_a == CLASS_ZERO && class_b == CLASS_INFINITY)) begin
      return CANONICAL_NAN;
    end
    if (class_a == CLASS_INFINITY || class_b == CLASS_INFINITY) begin
      return signed_infinity(sign);
    end
    if (class_a == CLASS_ZERO || class_b == CLASS_ZERO) begin
      return signed_zero(sign);
    end
    product = 256'(significand(a)) * 256'(significand(b));
    return round_and_pack(sign, product, low_exponent(a) + low_exponent(b));
  endfunction

  // FUSED MULTIPLY-SUBTRACT
  // Returns t - m * p with one rounding.
  function automatic logic [31:0] multiply_subtract(input logic [31:0] t, input logic [31:0] m,
                                                    input logic [31:0] p);
    operand_class_t class_t;
    operand_class_t class_m;
    operand_class_t class_p;
    logic product_sign;
    logic product_zero;
    logic product_infinite;
    logic [255:0] product;
    logic [255:0] addend;
    logic [255:0] larger;
    logic [255:0] smaller;
    logic larger_sign;
    logic smaller_sign;
    int product_exponent;
    int addend_exponent;
    int larger_exponent;
    int smaller_exponent;
    int distance;
    int sum_exponent;
    logic [256:0] sum;

    class_t = classify(t);
    class_m = classify(m);
    class_p = classify(p);

    // Subtracting the product is adding it with the sign inverted.
    product_sign = ~(m[31] ^ p[31]);
    if (class_t == CLASS_NAN || class_m == CLASS_NAN || class_p == CLASS_NAN) begin
      return CANONICAL_NAN;
    end
    if ((class_m == CLASS_INFINITY && class_p == CLASS_ZERO) || (class_m == CLASS_ZERO && class_p == CLASS_INFINITY)) begin
      return CANONICAL_NAN;
    end
    product_infinite = (class_m == CLASS_INFINITY) || (class_p == CLASS_INFINITY);
    product_zero = (class_m == CLASS_ZERO) || (class_p == CLASS_ZERO);

    // Special operands
    if (class_t == CLASS_INFINITY && product_infinite) begin
      return (t[31] == product_sign) ? signed_infinity(t[31]) : CANONICAL_NAN;
    end
    if (class_t == CLASS_INFINITY) begin
      return signed_infinity(t[31]);
    end
    if (product_infinite) begin
      return signed_infinity(product_sign);
    end
    if (class_t == CLASS_ZERO && product_zero) begin
      return signed_zero(t[31] & product_sign);
    end
    if (product_zero) begin
      return t;
    end

    product = 256'(significand(m)) * 256'(significand(p));
    product_exponent = low_exponent(m) + low_exponent(p);
    if (class_t == CLASS_ZERO) begin
      return round_and_pack(product_sign, product, product_exponent);
    end
    addend = 256'(significand(t));
    addend_exponent = low_exponent(t);

    // Alignment
    if (addend_exponent >= product_exponent) begin
      larger = addend;
      larger_sign = t[31];
      larger_exponent = addend_exponent;
      smaller = product;
      smaller_sign = product_sign;
      smaller_exponent = product_exponent;
    end else begin
      larger = product;
      larger_sign = product_sign;
      larger_exponent = product_exponent;
      smaller = addend;
      smaller_sign = t[31];
      smaller_exponent = addend_exponent;
    end
    distance = larger_exponent - smaller_exponent;

    // A far smaller operand only marks the sum as inexact, so it stands as one unit
    // sixty places below the larger operand.
    if (distance > 180) begin
      larger = larger << 60;
      smaller = 256'd1;
      sum_exponent = larger_exponent - 60;
    end else begin
      larger = larger << distance;
      sum_exponent = smaller_exponent;
    end

    if (larger_sign == smaller_sign) begin
      sum = {1'b0, larger} + {1'b0, smaller};
      return round_and_pack(larger_sign, sum[255:0], sum_exponent);
    end
    if (larger == smaller) begin
      return 32'd0;
    end
    if (larger > smaller) begin
      sum = {1'b0, larger - smaller};
      return round_and_pack(larger_sign, sum[255:0], sum_exponent);
    end
    sum = {1'b0, smaller - larger};
    return round_and_pack(smaller_sign, sum[255:0], sum_exponent);
  endfunction

  // RECIPROCAL
  // A zero, infinite or NaN divisor is a pivot error, which callers test first.
  function automatic logic is_pivot_error(input logic [31:0] p);
    return classify(p) != CLASS_NORMAL;
  endfunction

  function automatic logic [31:0] reciprocal(input logic [31:0] p);
    logic [63:0] dividend;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [255:0] magnitude;

    dividend = 64'd1 << 60;
    quotient = dividend / 64'(significand(p));
    remainder = dividend % 64'(significand(p));
    magnitude = {191'd0, quotient, (remainder != 64'd0)};
    return round_and_pack(p[31], magnitude, -low_exponent(p) - 61);
  endfunction

endpackage
