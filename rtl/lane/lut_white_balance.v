// White balance channel

`default_nettype none

module lut_white_balance (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  valid,          // pixel valid at L0 and L1
  input  wire        load,           // load pixel at L0
  input  wire [15:0] in_value,
  input  wire [15:0] gain,
  output reg  [4:0]  out_exponent,
  output reg  [9:0]  out_mantissa
);

  wire gain_clk;
  wire multiply_clk;
  wire normalize_clk;

  lut_clock_gate u_gain_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(gain_clk));
  lut_clock_gate u_multiply_gate (.clk(clk), .enable(valid[0]), .test_enable(scan_en), .gated_clk(multiply_clk));
  lut_clock_gate u_normalize_gate (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(normalize_clk));

  // Active gain
  reg [15:0] active_gain;

  always @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_gain <= 16'h3C00;
    end else begin
      active_gain <= gain;
    end
  end

  // Use the new gain from the load pixel on, which reaches the multiplier in the same cycle
  // as the copy is taken.
  wire [15:0] current_gain = load ? gain : active_gain;

  // Sanitize both operands
  wire [4:0] value_exponent;
  wire [9:0] value_mantissa;
  wire [4:0] gain_exponent;
  wire [9:0] gain_mantissa;

  lut_fp16_sanitize #(.KEEP_SIGN(0)) u_value (
    .value(in_value),
    .exponent(value_exponent),
    .mantissa(value_mantissa)
  );

  lut_fp16_sanitize #(.KEEP_SIGN(0)) u_gain (
    .value(current_gain),
    .exponent(gain_exponent),
    .mantissa(gain_mantissa)
  );

  // Stage L1: multiply
  wire [11:0]       product;
  wire signed [6:0] exponent_sum;
  wire              zero;

  lut_fp16_multiply u_multiply (
    .a_exponent(value_exponent),
    .a_mantissa(value_mantissa),
    .b_exponent(gain_exponent),
    .b_mantissa(gain_mantissa),
    .product(product),
    .exponent_sum(exponent_sum),
    .zero(zero)
  );

  reg [11:0]       product_l1;
  reg signed [6:0] exponent_sum_l1;
  reg              zero_l1;

  always @(posedge multiply_clk) begin
    product_l1 <= product;
    exponent_sum_l1 <= exponent_sum;
    zero_l1 <= zero;
  end

  // Stage L2: normalize
  wire [4:0] balanced_exponent;
  wire [9:0] balanced_mantissa;

  lut_fp16_normalize u_normalize (
    .product(product_l1),
    .exponent_sum(exponent_sum_l1),
    .zero(zero_l1),
    .out_exponent(balanced_exponent),
    .out_mantissa(balanced_mantissa)
  );

  always @(posedge normalize_clk) begin
    out_exponent <= balanced_exponent;
    out_mantissa <= balanced_mantissa;
  end

endmodule

`default_nettype wire
