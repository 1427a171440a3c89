// Table write engine

`default_nettype none

module lut_table_write (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [11:0] write_point,
    input  wire [29:0] write_data,
    input  wire        slot_next,
    output reg         write_done,
    output reg  [6:0]  command_write,
    output reg  [8:0]  command_address,
    output reg  [9:0]  command_pair_address,
    output reg         command_upper,
    output reg  [29:0] command_data
);

    wire [3:0] point_r = write_point[11:8];
    wire [3:0] point_g = write_point[7:4];
    wire [3:0] point_b = write_point[3:0];
    wire [2:0] bank = {point_r[0], point_g[0], point_b[0]};
    wire pair = point_r[0] & point_g[0];

    reg second_half;

    // Issue into the next cycle's slot
    // Next cycle is idle when no pixel enters the index register at this edge (slot_next), so the
    // piece is registered now and reaches the memories with no logic in front of the address mux.
    // The cycle of write_done is skipped to give the queue time to pop.
    wire issue = write_valid & slot_next & ~write_done;

    // Choose the pair half
    // A pair point at blue 15 has only the upper copy, in word 14.
    wire upper = second_half | (point_b == 4'd15);
    wire last_piece = ~pair | upper | (point_b == 4'd0);
    wire [3:0] pair_word = upper ? point_b - 4'd1 : point_b;

    // Decode the memory
    reg [6:0] target;
    always @* begin
        target = 7'd0;
        if (pair) begin
            target[6] = 1'b1;
        end else begin
            target[bank] = 1'b1;
        end
    end

    // Sequence the pieces
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 7'd0;
            second_half <= 1'b0;
            write_done <= 1'b0;
        end else begin
            command_write <= issue ? target : 7'd0;
            if (issue) begin
                second_half <= ~last_piece;
            end
            write_done <= issue & last_piece;
        end
    end

    // Hold the piece for its slot
    wire command_clock;

    lut_clock_gate u_command_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(scan_en),
        .gated_clk(command_clock)
    );

    always @(posedge command_clock) begin
        command_address <= {point_r[3:1], point_g[3:1], point_b[3:1]};
        command_pair_address <= {point_r[3:1], point_g[3:1], pair_word};
        command_upper <= upper;
        command_data <= write_data;
    end

endmodule

`default_nettype wire
