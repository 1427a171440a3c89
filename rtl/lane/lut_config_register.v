// Configuration register

`default_nettype none

module lut_config_register #(
    parameter WIDTH = 16,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             write,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] value
);

    wire register_clock;

    lut_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    always @(posedge register_clock or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= data;
        end
    end

endmodule

`default_nettype wire
