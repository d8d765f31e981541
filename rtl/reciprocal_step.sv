// One radix-4 restoring division step with the three divisor multiples compared in parallel.
module reciprocal_step (
  input  logic [23:0] remainder,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [23:0] next_remainder
);

  // MULTIPLES
  // Digit 0 keeps 4r, which is then below the divisor and so fits the 24 remainder bits.
  logic [26:0] shifted;
  logic [26:0] minus_one;
  logic [26:0] minus_two;
  logic [26:0] minus_three;

  assign shifted = {1'b0, remainder, 2'b00};
  assign minus_one = shifted - {3'b000, divisor};
  assign minus_two = shifted - {2'b00, divisor, 1'b0};
  assign minus_three = shifted - {1'b0, divisor_triple};

  // SELECT
  // The three comparisons are ordered, so each digit has a one-hot select.
  logic at_least_one;
  logic at_least_two;
  logic at_least_three;

  assign at_least_one = ~minus_one[26];
  assign at_least_two = ~minus_two[26];
  assign at_least_three = ~minus_three[26];
  assign digit = {at_least_two, at_least_three | (at_least_one & ~at_least_two)};
  assign next_remainder = ({24{at_least_three}} & minus_three[23:0])
                        | ({24{at_least_two & ~at_least_three}} & minus_two[23:0])
                        | ({24{at_least_one & ~at_least_two}} & minus_one[23:0])
                        | ({24{~at_least_one}} & shifted[23:0]);

endmodule
