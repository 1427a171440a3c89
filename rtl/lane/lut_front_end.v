// Lane front end

`default_nettype none

module lut_front_end (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_sof,
  input  wire         in_eol,
  input  wire         in_load,
  input  wire [47:0]  in_data,
  input  wire [47:0]  gains,
  input  wire [143:0] matrix,
  input  wire [239:0] curve,
  output wire         out_valid,
  output wire         out_sof,
  output wire         out_eol,
  output wire         out_load,
  output wire [35:0]  out_code
);

  // Sideband pipeline, L1 to L10
  reg [10:1] valid;
  reg [10:1] sof;
  reg [10:1] eol;
  reg [10:1] load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 10'd0;
      sof <= 10'd0;
      eol <= 10'd0;
      load <= 10'd0;
    end else begin
      valid <= {valid[9:1], in_valid};
      sof <= {sof[9:1], in_valid && in_sof};
      eol <= {eol[9:1], in_valid && in_eol};
      load <= {load[9:1], in_valid && in_load};
    end
  end

  assign out_valid = valid[10];
  assign out_sof = sof[10];
  assign out_eol = eol[10];
  assign out_load = load[10];

  wire [9:0] stage_valid = {valid[9:1], in_valid};

  // White balance, L1 and L2
  wire [44:0] balanced;

  genvar channel;
  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_balance
      lut_white_balance u_balance (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .valid(stage_valid[1:0]),
        .load(in_valid && in_load),
        .in_value(in_data[47 - 16 * channel -: 16]),
        .gain(gains[47 - 16 * channel -: 16]),
        .out_exponent(balanced[44 - 15 * channel -: 5]),
        .out_mantissa(balanced[39 - 15 * channel -: 10])
      );
    end
  endgenerate

  // Colour matrix, L3 to L6
  wire [2:0]  mixed_sign;
  wire [44:0] mixed;

  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_matrix
      localparam [47:0] IDENTITY_ROW = 48'h3C00_0000_0000 >> (16 * channel);

      lut_matrix_row #(.RESET_COEFFICIENTS(IDENTITY_ROW)) u_row (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .valid(stage_valid[5:2]),
        .load(load[1]),
        .in_pixel(balanced),
        .coefficients(matrix[143 - 48 * channel -: 48]),
        .out_sign(mixed_sign[2 - channel]),
        .out_exponent(mixed[44 - 15 * channel -: 5]),
        .out_mantissa(mixed[39 - 15 * channel -: 10])
      );
    end
  endgenerate

  // Log curve, L7 to L10
  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_curve
      lut_log_curve u_curve (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .valid(stage_valid[9:6]),
        .segment_load(load[5]),
        .offset_load(load[7]),
        .in_sign(mixed_sign[2 - channel]),
        .in_exponent(mixed[44 - 15 * channel -: 5]),
        .in_mantissa(mixed[39 - 15 * channel -: 10]),
        .curve(curve[239 - 80 * channel -: 80]),
        .out_code(out_code[35 - 12 * channel -: 12])
      );
    end
  endgenerate

endmodule

`default_nettype wire
