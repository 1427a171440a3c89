// FP16 product normalization

`default_nettype none

module lut_fp16_normalize (
  input  wire [11:0]       product,        // bits 21:10 of the significand product
  input  wire signed [6:0] exponent_sum,
  input  wire              zero,
  output wire [4:0]        out_exponent,
  output wire [9:0]        out_mantissa
);

  // Truncate to ten mantissa bits
  wire       carry = product[11];
  wire [9:0] mantissa = carry ? product[10:1] : product[9:0];
  wire signed [7:0] exponent = {exponent_sum[6], exponent_sum} + $signed({7'd0, carry});

  // Flush underflow and hold overflow at 65504
  wire underflow = zero || (exponent <= 8'sd0);
  wire overflow = !underflow && (exponent >= 8'sd31);

  assign out_exponent = underflow ? 5'd0 : (overflow ? 5'd30 : exponent[4:0]);
  assign out_mantissa = underflow ? 10'd0 : (overflow ? 10'h3FF : mantissa);

endmodule

`default_nettype wire
