// Lane write queue

`default_nettype none

module lut_write_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [43:0] push_entry,
    input  wire        pop,
    output wire        head_valid,
    output wire [43:0] head_entry,
    output reg         busy
);

    localparam DEPTH = 8;
    localparam BUSY_LEVEL = 3;

    reg  [3:0]  count;
    wire [43:0] entry [0:DEPTH];

    // The head is held in entry 0 and drives the dispatch straight from flip-flops. A pop shifts every
    // entry toward it.
    wire        full = (count == DEPTH);
    wire        accept = push & (~full | pop);
    wire [3:0]  count_next = count + {3'b000, accept} - {3'b000, pop};

    // Count entries and flag busy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            busy <= 1'b0;
        end else begin
            count <= count_next;
            busy <= (count_next >= BUSY_LEVEL);
        end
    end

    // Shift or load each entry
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire load_new = accept & (pop ? (count == index + 1) : (count == index));
            wire shift = pop & (count > index + 1);
            wire entry_clock;
            reg  [43:0] value;

            lut_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_new | shift),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= load_new ? push_entry : entry[index + 1];
            end

            assign entry[index] = value;
        end
    endgenerate

    // Tie off the slot behind the last entry
    assign entry[DEPTH] = 44'd0;

    assign head_valid = (count != 4'd0);
    assign head_entry = entry[0];

endmodule

`default_nettype wire
