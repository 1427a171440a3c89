// Linear interpolation

`default_nettype none

module lut_lerp #(
    parameter WIDTH = 10,
    parameter SHIFT = 4
) (
    input  wire [WIDTH-1:0]       low,
    input  wire [WIDTH-1:0]       high,
    input  wire [8:0]             fraction,
    output wire [WIDTH+7-SHIFT:0] result
);

    // Weigh the step instead of both ends
    // low x (256 - f) + high x f equals low x 256 + (high - low) x f, which needs one multiplier.
    wire signed [WIDTH:0] step = $signed({1'b0, high}) - $signed({1'b0, low});
    wire signed [WIDTH+10:0] product = step * $signed({1'b0, fraction});
    // verilator lint_off UNUSEDSIGNAL
    wire signed [WIDTH+10:0] sum = $signed({3'b000, low, 8'd0}) + product;
    // verilator lint_on UNUSEDSIGNAL

    assign result = sum[WIDTH+7:SHIFT];

endmodule

`default_nettype wire
