// Lane configuration unit

`default_nettype none

module lut_lane_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_valid,
    input  wire         cfg_start,
    input  wire [15:0]  cfg_data,
    output wire         cfg_busy,
    input  wire         pixel_valid,
    input  wire         pixel_sof,
    output wire         pixel_load,
    output wire [47:0]  gains,
    output wire [143:0] matrix,
    output wire [239:0] curve,
    output wire         dither_enable,
    output wire         write_valid,
    output wire [11:0]  write_point,
    output wire [29:0]  write_data,
    input  wire         write_done
);

    localparam [1:0] KIND_REGISTER = 2'd0;
    localparam [1:0] KIND_TABLE    = 2'd1;
    localparam [1:0] KIND_COMMIT   = 2'd2;

    // The load pixel sits at L0 in the cycle it is marked and leaves L20 twenty cycles later.
    localparam [4:0] TRAVEL_CYCLES = 5'd20;

    // Receiver
    wire        push;
    wire [1:0]  push_kind;
    wire [11:0] push_address;
    wire [29:0] push_data;

    lut_cfg_receiver u_receiver (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_valid     (cfg_valid),
        .cfg_start     (cfg_start),
        .cfg_data      (cfg_data),
        .write_push    (push),
        .write_kind    (push_kind),
        .write_address (push_address),
        .write_data    (push_data)
    );

    // Queue
    wire        head_valid;
    wire [43:0] head_entry;
    wire        pop;

    lut_write_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_entry ({push_kind, push_address, push_data}),
        .pop        (pop),
        .head_valid (head_valid),
        .head_entry (head_entry),
        .busy       (cfg_busy)
    );

    wire [1:0]  head_kind = head_entry[43:42];
    wire [11:0] head_address = head_entry[41:30];
    wire [29:0] head_data = head_entry[29:0];

    // Commit state
    reg         commit_armed;
    reg         commit_hold;
    reg  [4:0]  travel_count;

    // Dispatch the head write
    wire register_write = head_valid & (head_kind == KIND_REGISTER) & ~commit_hold;
    wire commit_write = head_valid & (head_kind == KIND_COMMIT);

    assign write_valid = head_valid & (head_kind == KIND_TABLE);
    assign write_point = head_address;
    assign write_data = head_data;

    assign pop = register_write | commit_write | (write_valid & write_done);

    // Mark the load pixel
    assign pixel_load = pixel_valid & pixel_sof & commit_armed;

    // Arm the commit and follow the load pixel down the lane
    // A commit popped in the cycle of a load arms again for the next frame, because it was done after
    // the commit being loaded. The hold has its own flip-flop to keep the count off the dispatch path.
    wire        armed_next = commit_write | (commit_armed & ~pixel_load);
    wire [4:0]  travel_next = pixel_load ? TRAVEL_CYCLES : travel_count - {4'd0, travel_count != 5'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_armed <= 1'b0;
            commit_hold <= 1'b0;
            travel_count <= 5'd0;
        end else begin
            commit_armed <= armed_next;
            commit_hold <= armed_next | (travel_next != 5'd0);
            travel_count <= travel_next;
        end
    end

    // Shadow registers
    lut_shadow_registers u_shadow (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (register_write),
        .address       (head_address),
        .data          (head_data[15:0]),
        .gains         (gains),
        .matrix        (matrix),
        .curve         (curve),
        .dither_enable (dither_enable)
    );

endmodule

`default_nettype wire
