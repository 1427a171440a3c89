// Cell index of one axis

`default_nettype none

module lut_index (
    input  wire [11:0] code,
    output reg  [3:0]  index,
    output reg  [8:0]  remainder
);

    // Subtract every grid step in parallel
    wire [12:0] difference [0:14];
    wire [15:0] reached;

    genvar step;
    generate
        for (step = 0; step <= 14; step = step + 1) begin : g_step
            localparam [12:0] OFFSET = 273 * step;
            assign difference[step] = {1'b0, code} - OFFSET;
            assign reached[step] = ~difference[step][12];
        end
    endgenerate

    // Code 4095 is the only one past step 14, and it stays in candidate 14.
    assign reached[15] = 1'b0;

    // Pick the last step reached
    integer candidate;
    always @* begin
        index = 4'd0;
        remainder = 9'd0;
        for (candidate = 0; candidate <= 14; candidate = candidate + 1) begin
            if (reached[candidate] && !reached[candidate + 1]) begin
                index = index | candidate[3:0];
                remainder = remainder | difference[candidate][8:0];
            end
        end
    end

endmodule

`default_nettype wire
