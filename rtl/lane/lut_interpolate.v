// Trilinear interpolation

`default_nettype none

module lut_interpolate (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [3:0]   stage_valid,
    input  wire [239:0] corner,
    input  wire [8:0]   fraction_r,
    input  wire [8:0]   fraction_g,
    input  wire [8:0]   fraction_b,
    output reg  [41:0]  level
);

    wire [3:0] stage_clock;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
            lut_clock_gate u_gate (
                .clk(clk),
                .enable(stage_valid[stage]),
                .test_enable(scan_en),
                .gated_clk(stage_clock[stage])
            );
        end
    endgenerate

    // Carry the later fractions
    reg [8:0] fraction_g_blue;
    reg [8:0] fraction_r_blue;
    reg [8:0] fraction_r_green;

    always @(posedge stage_clock[0]) begin
        fraction_g_blue <= fraction_g;
        fraction_r_blue <= fraction_r;
    end

    always @(posedge stage_clock[1]) begin
        fraction_r_green <= fraction_r_blue;
    end

    // Interpolate along blue
    wire [167:0] blue_next;
    reg  [167:0] blue;

    genvar pair;
    genvar channel;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_blue
            for (channel = 0; channel < 3; channel = channel + 1) begin : g_channel
                lut_lerp #(
                    .WIDTH(10),
                    .SHIFT(4)
                ) u_lerp (
                    .low(corner[60 * pair + 10 * channel +: 10]),
                    .high(corner[60 * pair + 30 + 10 * channel +: 10]),
                    .fraction(fraction_b),
                    .result(blue_next[42 * pair + 14 * channel +: 14])
                );
            end
        end
    endgenerate

    always @(posedge stage_clock[0]) begin
        blue <= blue_next;
    end

    // Interpolate along green
    wire [83:0] green_next;
    reg  [83:0] green;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_green
            for (channel = 0; channel < 3; channel = channel + 1) begin : g_channel
                lut_lerp #(
                    .WIDTH(14),
                    .SHIFT(8)
                ) u_lerp (
                    .low(blue[84 * side + 14 * channel +: 14]),
                    .high(blue[84 * side + 42 + 14 * channel +: 14]),
                    .fraction(fraction_g_blue),
                    .result(green_next[42 * side + 14 * channel +: 14])
                );
            end
        end
    endgenerate

    always @(posedge stage_clock[1]) begin
        green <= green_next;
    end

    // Interpolate along red over two stages
    // The red multiplier gets a stage of its own and the sum the next one, which balances the four
    // stages better than three whole interpolations and a bare register.
    reg [41:0] red_base;
    reg [68:0] red_product;

    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_red
            wire [13:0] near = green[14 * channel +: 14];
            wire [13:0] far = green[42 + 14 * channel +: 14];
            wire signed [14:0] step = $signed({1'b0, far}) - $signed({1'b0, near});
            // verilator lint_off UNUSEDSIGNAL
            wire signed [24:0] product = step * $signed({1'b0, fraction_r_green});
            wire signed [23:0] sum = $signed({2'b00, red_base[14 * channel +: 14], 8'd0}) + $signed(red_product[23 * channel +: 23]);
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge stage_clock[2]) begin
                red_base[14 * channel +: 14] <= near;
                red_product[23 * channel +: 23] <= product[22:0];
            end

            always @(posedge stage_clock[3]) begin
                level[14 * channel +: 14] <= sum[21:8];
            end
        end
    endgenerate

endmodule

`default_nettype wire
