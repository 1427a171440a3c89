// Colour matrix row

`default_nettype none

module lut_matrix_row #(
  parameter [47:0] RESET_COEFFICIENTS = 48'h3C00_0000_0000
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  valid,          // pixel valid at L2 to L5
  input  wire        load,           // load pixel at L1
  input  wire [44:0] in_pixel,       // {R', G', B'} as {exponent, mantissa}
  input  wire [47:0] coefficients,
  output reg         out_sign,
  output reg  [4:0]  out_exponent,
  output reg  [9:0]  out_mantissa
);

  wire coefficient_clk;
  wire [3:0] stage_clk;

  lut_clock_gate u_coefficient_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coefficient_clk));

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_gate
      lut_clock_gate u_gate (.clk(clk), .enable(valid[stage]), .test_enable(scan_en), .gated_clk(stage_clk[stage]));
    end
  endgenerate

  // Active coefficients
  reg [47:0] active_coefficients;

  always @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_coefficients <= RESET_COEFFICIENTS;
    end else begin
      active_coefficients <= coefficients;
    end
  end

  // Stages L3 and L4: three products as terms in units of 2^-24
  wire [128:0] terms;

  genvar column;
  generate
    for (column = 0; column < 3; column = column + 1) begin : g_term
      wire [15:0] coefficient = active_coefficients[47 - 16 * column -: 16];
      wire [4:0]  coefficient_exponent;
      wire [9:0]  coefficient_mantissa;
      wire [11:0]       product;
      wire signed [6:0] exponent_sum;
      wire              zero;

      // Multiply coefficient and channel
      lut_fp16_sanitize #(.KEEP_SIGN(1)) u_coefficient (
        .value(coefficient),
        .exponent(coefficient_exponent),
        .mantissa(coefficient_mantissa)
      );

      lut_fp16_multiply u_multiply (
        .a_exponent(coefficient_exponent),
        .a_mantissa(coefficient_mantissa),
        .b_exponent(in_pixel[44 - 15 * column -: 5]),
        .b_mantissa(in_pixel[39 - 15 * column -: 10]),
        .product(product),
        .exponent_sum(exponent_sum),
        .zero(zero)
      );

      // The channel is never negative, so the product takes the coefficient's sign. A
      // coefficient flushed to zero gives a zero term whatever its sign bit.
      reg [11:0]       product_l3;
      reg signed [6:0] exponent_sum_l3;
      reg              zero_l3;
      reg              sign_l3;

      always @(posedge stage_clk[0]) begin
        product_l3 <= product;
        exponent_sum_l3 <= exponent_sum;
        zero_l3 <= zero;
        sign_l3 <= coefficient[15];
      end

      // Normalize and align the product
      wire [4:0] term_exponent;
      wire [9:0] term_mantissa;

      lut_fp16_normalize u_normalize (
        .product(product_l3),
        .exponent_sum(exponent_sum_l3),
        .zero(zero_l3),
        .out_exponent(term_exponent),
        .out_mantissa(term_mantissa)
      );

      // Negate the significand before the shift, where it is only 12 bits wide. A zero
      // product has exponent 0, so its shift wraps to 31 and still gives 0.
      wire [11:0] significand = (term_exponent == 5'd0) ? 12'd0 : {2'b01, term_mantissa};
      wire signed [11:0] signed_significand = sign_l3 ? -$signed(significand) : $signed(significand);
      wire [4:0] shift = term_exponent - 5'd1;

      assign terms[128 - 43 * column -: 43] = {{31{signed_significand[11]}}, signed_significand} << shift;
    end
  endgenerate

  // Reduce the terms to carry-save form
  wire [42:0] first = terms[128:86];
  wire [42:0] second = terms[85:43];
  wire [42:0] third = terms[42:0];
  wire [41:0] majority = (first[41:0] & second[41:0]) | (first[41:0] & third[41:0]) | (second[41:0] & third[41:0]);

  reg [42:0] partial_sum;
  reg [42:1] partial_carry;

  always @(posedge stage_clk[1]) begin
    partial_sum <= first ^ second ^ third;
    partial_carry <= majority;
  end

  // Stage L5: exact sum and its magnitude
  // The sum and its negation are formed side by side so that the magnitude is one select
  // after the adders.
  wire [42:0] carry_vector = {partial_carry, 1'b0};
  wire [42:0] total = partial_sum + carry_vector;
  wire [41:0] negated_total = ~partial_sum[41:0] + ~carry_vector[41:0] + 42'd2;
  wire        negative = total[42];

  reg [41:0] magnitude_l5;
  reg        negative_l5;

  always @(posedge stage_clk[2]) begin
    magnitude_l5 <= negative ? negated_total : total[41:0];
    negative_l5 <= negative;
  end

  // Stage L6: leading one and truncation to FP16
  // Only leading ones at bits 10 to 39 give a normal result. Bits 40 and 41 saturate and
  // anything lower flushes to +0.
  wire [41:0] magnitude = magnitude_l5;
  wire        overflow = magnitude[41] || magnitude[40];
  wire [39:10] leading;

  genvar position;
  generate
    for (position = 10; position < 40; position = position + 1) begin : g_leading
      assign leading[position] = magnitude[position] && !(|magnitude[41:position + 1]);
    end
  endgenerate

  reg [4:0] found_exponent;
  reg [9:0] found_mantissa;
  integer candidate;

  always @(*) begin
    found_exponent = 5'd0;
    found_mantissa = 10'd0;
    for (candidate = 10; candidate < 40; candidate = candidate + 1) begin
      found_exponent = found_exponent | ({5{leading[candidate]}} & (candidate[4:0] - 5'd9));
      found_mantissa = found_mantissa | ({10{leading[candidate]}} & magnitude[candidate - 1 -: 10]);
    end
  end

  wire [4:0] sum_exponent = overflow ? 5'd30 : found_exponent;
  wire [9:0] sum_mantissa = overflow ? 10'h3FF : found_mantissa;

  always @(posedge stage_clk[3]) begin
    out_exponent <= sum_exponent;
    out_mantissa <= sum_mantissa;
    out_sign <= negative_l5 && (sum_exponent != 5'd0);
  end

endmodule

`default_nettype wire
