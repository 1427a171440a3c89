// Table look-up

`default_nettype none

module lut_lookup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  lane_id,
    input  wire        in_valid,
    input  wire        in_sof,
    input  wire        in_eol,
    input  wire        in_load,
    input  wire [35:0] in_code,
    input  wire        dither_enable,
    input  wire        write_valid,
    input  wire [11:0] write_point,
    input  wire [29:0] write_data,
    output wire        write_done,
    output wire        out_valid,
    output wire        out_sof,
    output wire        out_eol,
    output wire [29:0] out_data
);

    // Sideband pipeline, L11 to L19
    reg [19:11] valid_stage;
    reg [19:11] sof_stage;
    reg [19:11] eol_stage;
    reg [18:11] load_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= 9'd0;
            sof_stage <= 9'd0;
            eol_stage <= 9'd0;
            load_stage <= 8'd0;
        end else begin
            valid_stage <= {valid_stage[18:11], in_valid};
            sof_stage <= {sof_stage[18:11], in_valid & in_sof};
            eol_stage <= {eol_stage[18:11], in_valid & in_eol};
            load_stage <= {load_stage[17:11], in_valid & in_load};
        end
    end

    assign out_valid = valid_stage[19];
    assign out_sof = sof_stage[19];
    assign out_eol = eol_stage[19];

    // Gate the data stages up to steering
    wire [14:11] stage_clock;
    wire [14:11] stage_enable = {valid_stage[13:11], in_valid};

    genvar stage;
    generate
        for (stage = 11; stage <= 14; stage = stage + 1) begin : g_stage
            lut_clock_gate u_gate (
                .clk(clk),
                .enable(stage_enable[stage]),
                .test_enable(scan_en),
                .gated_clk(stage_clock[stage])
            );
        end
    endgenerate

    // L11: cell index and remainder of each axis, {R, G, B}
    wire [11:0] index_next;
    wire [26:0] remainder_next;
    reg  [11:0] index;
    reg  [26:0] remainder;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
            lut_index u_index (
                .code(in_code[12 * axis +: 12]),
                .index(index_next[4 * axis +: 4]),
                .remainder(remainder_next[9 * axis +: 9])
            );
        end
    endgenerate

    always @(posedge stage_clock[11]) begin
        index <= index_next;
        remainder <= remainder_next;
    end

    // L12: fractions beside the memory address latches
    // The fraction is scaled here rather than at L11, which keeps the division and the multiply apart.
    wire [26:0] fraction_next;
    reg  [26:0] fraction_address;
    reg  [2:0]  parity_address;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_fraction
            // verilator lint_off UNUSEDSIGNAL
            wire [20:0] scaled = remainder[9 * axis +: 9] * 12'd3841;
            assign fraction_next[9 * axis +: 9] = scaled[20:12];
            // verilator lint_on UNUSEDSIGNAL
        end
    endgenerate

    always @(posedge stage_clock[12]) begin
        fraction_address <= fraction_next;
        parity_address <= {index[8], index[4], index[0]};
    end

    // Table writes in idle slots
    wire [6:0]  command_write;
    wire [8:0]  command_address;
    wire [9:0]  command_pair_address;
    wire        command_upper;
    wire [29:0] command_data;

    lut_table_write u_table_write (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .write_point(write_point),
        .write_data(write_data),
        .slot_next(~in_valid),
        .write_done(write_done),
        .command_write(command_write),
        .command_address(command_address),
        .command_pair_address(command_pair_address),
        .command_upper(command_upper),
        .command_data(command_data)
    );

    // L12: memory ports
    wire [6:0]  memory_enable;
    wire [6:0]  memory_write;
    wire [53:0] memory_address;
    wire [9:0]  pair_address;
    wire [31:0] memory_write_data;
    wire [63:0] pair_write_data;
    wire [63:0] pair_write_mask;

    lut_bank_address u_bank_address (
        .pixel_valid(valid_stage[11]),
        .index_r(index[11:8]),
        .index_g(index[7:4]),
        .index_b(index[3:0]),
        .command_write(command_write),
        .command_address(command_address),
        .command_pair_address(command_pair_address),
        .command_upper(command_upper),
        .command_data(command_data),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .pair_address(pair_address),
        .write_data(memory_write_data),
        .pair_write_data(pair_write_data),
        .pair_write_mask(pair_write_mask)
    );

    // Memories
    // verilator lint_off UNUSEDSIGNAL
    wire [191:0] bank_data;
    wire [63:0]  pair_data;
    // verilator lint_on UNUSEDSIGNAL

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
            lut_sram_512x32 u_sram (
                .clk(clk),
                .enable(memory_enable[bank]),
                .write(memory_write[bank]),
                .address(memory_address[9 * bank +: 9]),
                .write_data(memory_write_data),
                .write_mask(32'hFFFF_FFFF),
                .read_data(bank_data[32 * bank +: 32])
            );
        end
    endgenerate

    lut_sram_1024x64 u_pair_sram (
        .clk(clk),
        .enable(memory_enable[6]),
        .write(memory_write[6]),
        .address(pair_address),
        .write_data(pair_write_data),
        .write_mask(pair_write_mask),
        .read_data(pair_data)
    );

    // L13: data registers
    // Nothing may sit between the memory outputs and these registers, because the 1024 x 64 read
    // takes most of the cycle. Bits 31:30 of each word are always 0 and are left uncaptured.
    reg [179:0] read_point;
    reg [59:0]  read_pair;
    reg [26:0]  fraction_read;
    reg [2:0]   parity_read;

    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_read
            always @(posedge stage_clock[13]) begin
                read_point[30 * bank +: 30] <= bank_data[32 * bank +: 30];
            end
        end
    endgenerate

    always @(posedge stage_clock[13]) begin
        read_pair <= {pair_data[61:32], pair_data[29:0]};
        fraction_read <= fraction_address;
        parity_read <= parity_address;
    end

    // L14: corner steering
    wire [239:0] corner_next;
    reg  [239:0] corner;
    reg  [26:0]  fraction_steer;

    lut_corner_steer u_corner_steer (
        .parity(parity_read),
        .bank_point(read_point),
        .pair_point(read_pair),
        .corner(corner_next)
    );

    always @(posedge stage_clock[14]) begin
        corner <= corner_next;
        fraction_steer <= fraction_read;
    end

    // L15 to L18: interpolation
    wire [41:0] level;

    lut_interpolate u_interpolate (
        .clk(clk),
        .scan_en(scan_en),
        .stage_valid(valid_stage[17:14]),
        .corner(corner),
        .fraction_r(fraction_steer[26:18]),
        .fraction_g(fraction_steer[17:9]),
        .fraction_b(fraction_steer[8:0]),
        .level(level)
    );

    // L19: dither and round
    lut_dither u_dither (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .lane_id(lane_id),
        .valid(valid_stage[18]),
        .sof(sof_stage[18]),
        .load(load_stage[18]),
        .dither_enable(dither_enable),
        .level(level),
        .data(out_data)
    );

endmodule

`default_nettype wire
