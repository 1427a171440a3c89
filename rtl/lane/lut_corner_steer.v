// Corner steering

`default_nettype none

module lut_corner_steer (
    input  wire [2:0]   parity,
    input  wire [179:0] bank_point,
    input  wire [59:0]  pair_point,
    output reg  [239:0] corner
);

    // Route each corner from the bank that holds it
    // Corner {dr, dg, db} is in bank {dr, dg, db} ^ parity. Both odd-odd corners come from the pair
    // word, lower half at db = 0, for either blue parity.
    integer position;
    reg [2:0] source;
    always @* begin
        for (position = 0; position < 8; position = position + 1) begin
            source = position[2:0] ^ parity;
            case (source)
                3'd0: corner[30 * position +: 30] = bank_point[29:0];
                3'd1: corner[30 * position +: 30] = bank_point[59:30];
                3'd2: corner[30 * position +: 30] = bank_point[89:60];
                3'd3: corner[30 * position +: 30] = bank_point[119:90];
                3'd4: corner[30 * position +: 30] = bank_point[149:120];
                3'd5: corner[30 * position +: 30] = bank_point[179:150];
                default: corner[30 * position +: 30] = pair_point[30 * position[0] +: 30];
            endcase
        end
    end

endmodule

`default_nettype wire
