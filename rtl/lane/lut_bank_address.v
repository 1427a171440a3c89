// Memory ports of the table

`default_nettype none

module lut_bank_address (
    input  wire        pixel_valid,
    input  wire [3:0]  index_r,
    input  wire [3:0]  index_g,
    input  wire [3:0]  index_b,
    input  wire [6:0]  command_write,
    input  wire [8:0]  command_address,
    input  wire [9:0]  command_pair_address,
    input  wire        command_upper,
    input  wire [29:0] command_data,
    output wire [6:0]  enable,
    output wire [6:0]  write,
    output wire [53:0] address,
    output wire [9:0]  pair_address,
    output wire [31:0] write_data,
    output wire [63:0] pair_write_data,
    output wire [63:0] pair_write_mask
);

    // Halve the even and odd neighbours of each axis
    wire [2:0] even_r = index_r[3:1] + {2'b00, index_r[0]};
    wire [2:0] even_g = index_g[3:1] + {2'b00, index_g[0]};
    wire [2:0] even_b = index_b[3:1] + {2'b00, index_b[0]};
    wire [2:0] odd_r = index_r[3:1];
    wire [2:0] odd_g = index_g[3:1];
    wire [2:0] odd_b = index_b[3:1];

    // Address the six single banks
    wire [8:0] bank_address [0:5];
    assign bank_address[0] = {even_r, even_g, even_b};
    assign bank_address[1] = {even_r, even_g, odd_b};
    assign bank_address[2] = {even_r, odd_g, even_b};
    assign bank_address[3] = {even_r, odd_g, odd_b};
    assign bank_address[4] = {odd_r, even_g, even_b};
    assign bank_address[5] = {odd_r, even_g, odd_b};

    // Hand idle slots to the table write
    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
            assign address[9 * bank +: 9] = pixel_valid ? bank_address[bank] : command_address;
        end
    endgenerate

    // The pair word is addressed by the cell's own blue index, whatever its parity.
    assign pair_address = pixel_valid ? {odd_r, odd_g, index_b} : command_pair_address;

    assign enable = {7{pixel_valid}} | command_write;
    assign write = command_write;

    // Format the write
    assign write_data = {2'b00, command_data};
    assign pair_write_data = {2'b00, command_data, 2'b00, command_data};
    assign pair_write_mask = {{32{command_upper}}, {32{~command_upper}}};

endmodule

`default_nettype wire
