// FP16 significand product

`default_nettype none

module lut_fp16_multiply (
  input  wire [4:0]        a_exponent,
  input  wire [9:0]        a_mantissa,
  input  wire [4:0]        b_exponent,
  input  wire [9:0]        b_mantissa,
  output wire [11:0]       product,
  output wire signed [6:0] exponent_sum,
  output wire              zero
);

  // Keep the twelve product bits that truncation can reach
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] full_product = {1'b1, a_mantissa} * {1'b1, b_mantissa};
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = full_product[21:10];
  assign exponent_sum = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 7'sd15;
  assign zero = (a_exponent == 5'd0) || (b_exponent == 5'd0);

endmodule

`default_nettype wire
