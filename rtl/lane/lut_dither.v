// Dither and round

`default_nettype none

module lut_dither (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  lane_id,
    input  wire        valid,
    input  wire        sof,
    input  wire        load,
    input  wire        dither_enable,
    input  wire [41:0] level,
    output reg  [29:0] data
);

    // Seed the sequence
    // The reset value depends on lane_id, so a flag stands in for it rather than a reset value taken
    // from an input.
    wire [15:0] seed = 16'h2ACE ^ {lane_id, 14'd0};

    reg [15:0] state;
    reg        restart;
    reg        dither_active;

    wire [15:0] current = (sof | restart) ? seed : state;
    wire dither_on = load ? dither_enable : dither_active;

    // Step once per pixel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 16'h2ACE;
            restart <= 1'b1;
            dither_active <= 1'b0;
        end else if (valid) begin
            state <= {current[14:0], current[15] ^ current[13] ^ current[12] ^ current[10]};
            restart <= 1'b0;
            dither_active <= dither_on;
        end
    end

    // Round each channel
    wire output_clock;

    lut_clock_gate u_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_channel
            wire [3:0] offset = dither_on ? current[4 * (2 - channel) +: 4] : 4'd8;
            // verilator lint_off UNUSEDSIGNAL
            wire [13:0] rounded = level[14 * channel +: 14] + {10'd0, offset};
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge output_clock) begin
                data[10 * channel +: 10] <= rounded[13:4];
            end
        end
    endgenerate

endmodule

`default_nettype wire
