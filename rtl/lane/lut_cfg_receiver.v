// Configuration bus receiver

`default_nettype none

module lut_cfg_receiver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire        cfg_start,
    input  wire [15:0] cfg_data,
    output wire        write_push,
    output wire [1:0]  write_kind,
    output wire [11:0] write_address,
    output wire [29:0] write_data
);

    localparam [1:0] KIND_REGISTER = 2'd0;
    localparam [1:0] KIND_TABLE    = 2'd1;
    localparam [1:0] KIND_COMMIT   = 2'd2;

    localparam [1:0] WAIT_ADDRESS   = 2'd0;
    localparam [1:0] WAIT_DATA_HIGH = 2'd1;
    localparam [1:0] WAIT_DATA_LOW  = 2'd2;

    reg  [1:0]  beat;
    reg         address_table;
    reg         address_defined;
    reg         address_commit;
    reg  [11:0] address;
    reg  [13:0] data_high;

    wire address_beat   = cfg_valid & cfg_start;
    wire data_high_beat = cfg_valid & ~cfg_start & (beat == WAIT_DATA_HIGH);
    wire data_low_beat  = cfg_valid & ~cfg_start & (beat == WAIT_DATA_LOW);

    // Track the beat, restarting on every address beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= WAIT_ADDRESS;
        end else if (address_beat) begin
            beat <= WAIT_DATA_HIGH;
        end else if (data_high_beat) begin
            beat <= WAIT_DATA_LOW;
        end else if (data_low_beat) begin
            beat <= WAIT_ADDRESS;
        end
    end

    // Decode the address beat
    wire [11:0] beat_address = cfg_data[11:0];
    wire        is_gain = (beat_address <= 12'h002);
    wire        is_matrix = (beat_address >= 12'h010) & (beat_address <= 12'h018);
    wire        is_curve = (beat_address[11:5] == 7'd1) & (beat_address[4:3] != 2'b11) & (beat_address[2:0] <= 3'd4);
    wire        is_dither = (beat_address == 12'h040);
    wire        is_commit = (beat_address == 12'h0FF);

    wire address_clock;
    wire data_high_clock;

    lut_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_beat),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    lut_clock_gate u_data_high_gate (
        .clk         (clk),
        .enable      (data_high_beat),
        .test_enable (scan_en),
        .gated_clk   (data_high_clock)
    );

    always @(posedge address_clock) begin
        address <= beat_address;
        address_table <= cfg_data[12];
        address_commit <= ~cfg_data[12] & is_commit;
        address_defined <= cfg_data[12] | is_gain | is_matrix | is_curve | is_dither | is_commit;
    end

    always @(posedge data_high_clock) begin
        data_high <= cfg_data[13:0];
    end

    // Hand a complete write to the queue
    // Writes to undefined register addresses are dropped here, so they never take a queue entry.
    assign write_push = data_low_beat & address_defined;
    assign write_kind = address_table ? KIND_TABLE : (address_commit ? KIND_COMMIT : KIND_REGISTER);
    assign write_address = address;
    assign write_data = {data_high, cfg_data};

endmodule

`default_nettype wire
