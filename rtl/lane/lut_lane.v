// Lukmanier-LUT lane

`default_nettype none

module lut_lane (
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        px_in_valid,
    input  wire        px_in_sof,
    input  wire        px_in_eol,
    input  wire [47:0] px_in_data,
    output reg         px_out_valid,
    output reg         px_out_sof,
    output reg         px_out_eol,
    output reg  [29:0] px_out_data,
    input  wire        cfg_valid,
    input  wire        cfg_start,
    input  wire [15:0] cfg_data,
    output wire        cfg_busy,
    input  wire [1:0]  lane_id,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [5:0]  scan_out
);

    // L0 sidebands
    // Start and end marks are kept only with a valid pixel or beat.
    reg        pixel_valid;
    reg        pixel_sof;
    reg        pixel_eol;
    reg        config_valid;
    reg        config_start;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            pixel_valid <= 1'b0;
            pixel_sof <= 1'b0;
            pixel_eol <= 1'b0;
            config_valid <= 1'b0;
            config_start <= 1'b0;
        end else begin
            pixel_valid <= px_in_valid;
            pixel_sof <= px_in_valid & px_in_sof;
            pixel_eol <= px_in_valid & px_in_eol;
            config_valid <= cfg_valid;
            config_start <= cfg_valid & cfg_start;
        end
    end

    // L0 data
    wire       pixel_clock;
    wire       config_clock;
    reg [47:0] pixel_data;
    reg [15:0] config_data;

    lut_clock_gate u_pixel_gate (
        .clk         (clk_pix),
        .enable      (px_in_valid),
        .test_enable (scan_en),
        .gated_clk   (pixel_clock)
    );

    lut_clock_gate u_config_gate (
        .clk         (clk_pix),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always @(posedge pixel_clock) begin
        pixel_data <= px_in_data;
    end

    always @(posedge config_clock) begin
        config_data <= cfg_data;
    end

    // Configuration
    wire         pixel_load;
    wire [47:0]  gains;
    wire [143:0] matrix;
    wire [239:0] curve;
    wire         dither_enable;
    wire         write_valid;
    wire [11:0]  write_point;
    wire [29:0]  write_data;
    wire         write_done;

    lut_lane_config u_config (
        .clk           (clk_pix),
        .rst_n         (rst_pix_n),
        .scan_en       (scan_en),
        .cfg_valid     (config_valid),
        .cfg_start     (config_start),
        .cfg_data      (config_data),
        .cfg_busy      (cfg_busy),
        .pixel_valid   (pixel_valid),
        .pixel_sof     (pixel_sof),
        .pixel_load    (pixel_load),
        .gains         (gains),
        .matrix        (matrix),
        .curve         (curve),
        .dither_enable (dither_enable),
        .write_valid   (write_valid),
        .write_point   (write_point),
        .write_data    (write_data),
        .write_done    (write_done)
    );

    // White balance, matrix and log curve, L1 to L10
    wire        code_valid;
    wire        code_sof;
    wire        code_eol;
    wire        code_load;
    wire [35:0] code;

    lut_front_end u_front_end (
        .clk       (clk_pix),
        .rst_n     (rst_pix_n),
        .scan_en   (scan_en),
        .in_valid  (pixel_valid),
        .in_sof    (pixel_sof),
        .in_eol    (pixel_eol),
        .in_load   (pixel_load),
        .in_data   (pixel_data),
        .gains     (gains),
        .matrix    (matrix),
        .curve     (curve),
        .out_valid (code_valid),
        .out_sof   (code_sof),
        .out_eol   (code_eol),
        .out_load  (code_load),
        .out_code  (code)
    );

    // Look-up, interpolation and dither, L11 to L19
    wire        result_valid;
    wire        result_sof;
    wire        result_eol;
    wire [29:0] result;

    lut_lookup u_lookup (
        .clk           (clk_pix),
        .rst_n         (rst_pix_n),
        .scan_en       (scan_en),
        .lane_id       (lane_id),
        .in_valid      (code_valid),
        .in_sof        (code_sof),
        .in_eol        (code_eol),
        .in_load       (code_load),
        .in_code       (code),
        .dither_enable (dither_enable),
        .write_valid   (write_valid),
        .write_point   (write_point),
        .write_data    (write_data),
        .write_done    (write_done),
        .out_valid     (result_valid),
        .out_sof       (result_sof),
        .out_eol       (result_eol),
        .out_data      (result)
    );

    // L20 sidebands
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            px_out_valid <= 1'b0;
            px_out_sof <= 1'b0;
            px_out_eol <= 1'b0;
        end else begin
            px_out_valid <= result_valid;
            px_out_sof <= result_sof;
            px_out_eol <= result_eol;
        end
    end

    // L20 data
    wire result_clock;

    lut_clock_gate u_result_gate (
        .clk         (clk_pix),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock) begin
        px_out_data <= result;
    end

    // Drive the scan outputs until scan insertion
    assign scan_out = 6'b000000;

endmodule

`default_nettype wire
