// Radix-4 Booth product of two 24-bit significands as five carry-save rows modulo 2^49.
module booth_product_tree (
  input  logic [23:0] multiplier,
  input  logic [23:0] multiplicand,
  output logic [48:0] row0,
  output logic [48:0] row1,
  output logic [48:0] row2,
  output logic [48:0] row3,
  output logic [48:0] row4
);

  localparam int DIGITS = 13;
  localparam int WIDTH = 49;

  // Sign-extension constant, minus the sum of 2^(2i+25) over all digits, modulo 2^49
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 49'h1_5555_5600_0000;

  // BOOTH DIGITS
  logic [26:0] booth_bits;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign booth_bits = {2'b00, multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
    assign two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i])
                  | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
    assign negative[i] = booth_bits[2*i+2];
  end

  // PARTIAL PRODUCTS
  // A negative digit selects the inverted multiple, and its +1 goes into the constant row
  // at bit 2i.
  logic [WIDTH-1:0] rows [DIGITS+1];
  logic [WIDTH-1:0] negative_row;

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [24:0] selected;

    assign selected = ({25{one[i]}} & {1'b0, multiplicand})
                    | ({25{two[i]}} & {multiplicand, 1'b0});
    assign rows[i] = WIDTH'({~negative[i], selected ^ {25{negative[i]}}}) << (2 * i);
  end

  always_comb begin
    negative_row = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      negative_row[2*i] = negative[i];
    end
  end

  assign rows[DIGITS] = negative_row;

  // COMPRESSION 14 TO 10
  logic [WIDTH-1:0] level1 [10];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .a     (rows[3*i]),
      .b     (rows[3*i+1]),
      .c     (rows[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  assign level1[8] = rows[12];
  assign level1[9] = rows[13];

  // COMPRESSION 10 TO 7
  logic [WIDTH-1:0] level2 [7];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end

  assign level2[6] = level1[9];

  // COMPRESSION 7 TO 5
  logic [WIDTH-1:0] level3 [5];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  assign level3[4] = level2[6];

  // OUTPUT ROWS
  assign row0 = level3[0];
  assign row1 = level3[1];
  assign row2 = level3[2];
  assign row3 = level3[3];
  assign row4 = level3[4];

endmodule
