// FP16 input classes

`default_nettype none

module lut_fp16_sanitize #(
  parameter KEEP_SIGN = 0
) (
  input  wire [15:0] value,
  output wire [4:0]  exponent,
  output wire [9:0]  mantissa
);

  wire       raw_sign = value[15];
  wire [4:0] raw_exponent = value[14:10];
  wire [9:0] raw_mantissa = value[9:0];

  // Classify the pattern
  wire is_normal = (raw_exponent != 5'd0) && (raw_exponent != 5'd31);
  wire is_infinite = (raw_exponent == 5'd31) && (raw_mantissa == 10'd0);
  wire allowed_sign = (KEEP_SIGN != 0) || !raw_sign;

  // Map infinity to 65504 and every unused class to zero
  wire keep = is_normal && allowed_sign;
  wire saturate = is_infinite && allowed_sign;

  assign exponent = saturate ? 5'd30 : (keep ? raw_exponent : 5'd0);
  assign mantissa = saturate ? 10'h3FF : (keep ? raw_mantissa : 10'd0);

endmodule

`default_nettype wire
