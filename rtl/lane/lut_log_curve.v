// Log curve channel

`default_nettype none

module lut_log_curve (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  valid,          // pixel valid at L6 to L9
  input  wire        segment_load,   // load pixel at L5
  input  wire        offset_load,    // load pixel at L7
  input  wire        in_sign,
  input  wire [4:0]  in_exponent,
  input  wire [9:0]  in_mantissa,
  input  wire [79:0] curve,          // {LOG_SLOPE, LOG_OFFSET, TOE_BREAK, TOE_SLOPE, TOE_OFFSET}
  output reg  [11:0] out_code
);

  wire segment_clk;
  wire offset_clk;
  wire [3:0] stage_clk;

  lut_clock_gate u_segment_gate (.clk(clk), .enable(segment_load), .test_enable(scan_en), .gated_clk(segment_clk));
  lut_clock_gate u_offset_gate (.clk(clk), .enable(offset_load), .test_enable(scan_en), .gated_clk(offset_clk));

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_gate
      lut_clock_gate u_gate (.clk(clk), .enable(valid[stage]), .test_enable(scan_en), .gated_clk(stage_clk[stage]));
    end
  endgenerate

  // Active curve registers
  // The offsets are read two stages after the break and slopes, so they keep their own copy,
  // taken later, to avoid giving the new offsets to pixels ahead of the load pixel.
  reg [14:0] toe_break;
  reg [15:0] log_slope;
  reg [15:0] toe_slope;
  reg [15:0] log_offset;
  reg [15:0] toe_offset;
  wire       unused_break_sign = curve[47];

  always @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      toe_break <= 15'h1C00;
      log_slope <= 16'h0400;
      toe_slope <= 16'h0000;
    end else begin
      toe_break <= curve[46:32];
      log_slope <= curve[79:64];
      toe_slope <= curve[31:16];
    end
  end

  always @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_offset <= 16'h0800;
      toe_offset <= 16'h0000;
    end else begin
      log_offset <= curve[63:48];
      toe_offset <= curve[15:0];
    end
  end

  // Stage L7: segment, then L or the signed toe value q, and the matching slope
  wire [14:0] magnitude = {in_exponent, in_mantissa};
  wire        use_log = !in_sign && (in_exponent != 5'd0) && (magnitude >= toe_break);

  wire [3:0] segment = in_mantissa[9:6];
  wire [5:0] position = in_mantissa[5:0];
  reg  [6:0] correction_base;
  reg  signed [5:0] correction_step;

  // Look up C[k] and C[k+1] - C[k]
  always @(*) begin
    case (segment)
      4'd0: begin correction_base = 7'd0; correction_step = 6'sd26; end
      4'd1: begin correction_base = 7'd26; correction_step = 6'sd20; end
      4'd2: begin correction_base = 7'd46; correction_step = 6'sd16; end
      4'd3: begin correction_base = 7'd62; correction_step = 6'sd12; end
      4'd4: begin correction_base = 7'd74; correction_step = 6'sd8; end
      4'd5: begin correction_base = 7'd82; correction_step = 6'sd4; end
      4'd6: begin correction_base = 7'd86; correction_step = 6'sd2; end
      4'd7: begin correction_base = 7'd88; correction_step = -6'sd1; end
      4'd8: begin correction_base = 7'd87; correction_step = -6'sd4; end
      4'd9: begin correction_base = 7'd83; correction_step = -6'sd6; end
      4'd10: begin correction_base = 7'd77; correction_step = -6'sd8; end
      4'd11: begin correction_base = 7'd69; correction_step = -6'sd10; end
      4'd12: begin correction_base = 7'd59; correction_step = -6'sd12; end
      4'd13: begin correction_base = 7'd47; correction_step = -6'sd14; end
      4'd14: begin correction_base = 7'd33; correction_step = -6'sd16; end
      default: begin correction_base = 7'd17; correction_step = -6'sd17; end
    endcase
  end

  // Drop the six fraction bits of the interpolation, rounding toward minus infinity
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [12:0] interpolation = correction_step * $signed({1'b0, position});
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [17:0] interpolation_whole = {{11{interpolation[12]}}, interpolation[12:6]};

  // Add the stop, the mantissa and the correction
  wire [4:0]         log_stop = in_exponent - 5'd15;
  wire signed [17:0] log_base = $signed({{3{log_stop[4]}}, log_stop, in_mantissa});
  wire signed [17:0] log_value = log_base + $signed({11'd0, correction_base}) + interpolation_whole;

  // Shift the significand by e - 11, so that q is its whole part
  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] toe_scaled = {16'd0, 1'b1, in_mantissa} << (in_exponent - 5'd1);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] toe_whole = toe_scaled[26:10];
  wire [16:0] toe_magnitude = (in_exponent == 5'd0) ? 17'd0 : ((in_exponent >= 5'd18) ? 17'h1FFFF : toe_whole);
  wire signed [17:0] toe_value = in_sign ? -$signed({1'b0, toe_magnitude}) : $signed({1'b0, toe_magnitude});

  reg signed [17:0] operand_l7;
  reg [15:0]        slope_l7;
  reg               use_log_l7;

  always @(posedge stage_clk[0]) begin
    operand_l7 <= use_log ? log_value : toe_value;
    slope_l7 <= use_log ? log_slope : toe_slope;
    use_log_l7 <= use_log;
  end

  // Stage L8: two partial products of the slope, by the low and high halves of the operand
  reg [24:0]        low_product_l8;
  reg signed [25:0] high_product_l8;
  reg               use_log_l8;

  always @(posedge stage_clk[1]) begin
    low_product_l8 <= slope_l7 * operand_l7[8:0];
    high_product_l8 <= $signed({1'b0, slope_l7}) * $signed(operand_l7[17:9]);
    use_log_l8 <= use_log_l7;
  end

  // Stage L9: sum with the offset placed above the scaling shift
  // Adding the offset at 2^12 or 2^10 before the shift gives the same code as adding it after.
  wire signed [15:0] offset = use_log_l8 ? log_offset : toe_offset;
  wire signed [35:0] placed_offset = use_log_l8 ? {{8{offset[15]}}, offset, 12'd0} : {{10{offset[15]}}, offset, 10'd0};
  wire signed [35:0] product = {{1{high_product_l8[25]}}, high_product_l8, 9'd0} + {11'd0, low_product_l8};

  reg signed [35:0] value_l9;
  reg               use_log_l9;

  always @(posedge stage_clk[2]) begin
    value_l9 <= product + placed_offset;
    use_log_l9 <= use_log_l8;
  end

  // Stage L10: scale and limit to 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [35:0] code = use_log_l9 ? (value_l9 >>> 12) : (value_l9 >>> 10);
  /* verilator lint_on UNUSEDSIGNAL */
  wire               below = code[25];
  wire               above = !below && (code[24:12] != 13'd0);

  always @(posedge stage_clk[3]) begin
    out_code <= below ? 12'd0 : (above ? 12'hFFF : code[11:0]);
  end

endmodule

`default_nettype wire
