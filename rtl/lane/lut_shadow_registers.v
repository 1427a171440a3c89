// Lane shadow registers

`default_nettype none

module lut_shadow_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write,
    input  wire [11:0]  address,
    input  wire [15:0]  data,
    output wire [47:0]  gains,
    output wire [143:0] matrix,
    output wire [239:0] curve,
    output wire         dither_enable
);

    localparam [15:0] ONE = 16'h3C00;

    genvar channel;
    genvar field;

    // White-balance gains
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_gain
            lut_config_register #(
                .WIDTH       (16),
                .RESET_VALUE (ONE)
            ) u_register (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .write   (write & (address == channel)),
                .data    (data),
                .value   (gains[47 - 16 * channel -: 16])
            );
        end
    endgenerate

    // Colour matrix, row by row
    generate
        for (field = 0; field < 9; field = field + 1) begin : g_matrix
            lut_config_register #(
                .WIDTH       (16),
                .RESET_VALUE ((field % 4 == 0) ? ONE : 16'h0000)
            ) u_register (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .write   (write & (address == 12'h010 + field)),
                .data    (data),
                .value   (matrix[143 - 16 * field -: 16])
            );
        end
    endgenerate

    // Log curves, five fields per channel
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_curve
            for (field = 0; field < 5; field = field + 1) begin : g_field
                lut_config_register #(
                    .WIDTH       (16),
                    .RESET_VALUE ((field == 0) ? 16'h0400 : (field == 1) ? 16'h0800 : (field == 2) ? 16'h1C00 : 16'h0000)
                ) u_register (
                    .clk     (clk),
                    .rst_n   (rst_n),
                    .scan_en (scan_en),
                    .write   (write & (address == 12'h020 + 8 * channel + field)),
                    .data    (data),
                    .value   (curve[239 - 80 * channel - 16 * field -: 16])
                );
            end
        end
    endgenerate

    // Dither switch
    // Only bit 0 is stored because the other bits of DITHER read as 0.
    lut_config_register #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_dither (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write & (address == 12'h040)),
        .data    (data[0]),
        .value   (dither_enable)
    );

endmodule

`default_nettype wire
