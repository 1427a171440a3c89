// Ring register file

`default_nettype none

module lut_register_file #(
  parameter LANES = 4
) (
  input  wire        clk_ring,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pix_reset_seen,
  input  wire        pix_running,
  input  wire        request,
  input  wire        request_write,
  input  wire [15:0] request_address,
  input  wire [31:0] request_data,
  output wire        request_done,
  output reg  [31:0] read_value,
  input  wire        fifo_ready,
  input  wire [4:0]  fifo_level,
  output wire        fifo_write,
  output wire [42:0] fifo_data
);

  localparam SLOTS = 28;
  localparam [4:0] DITHER_SLOT = 5'd27;
  localparam [7:0] LANE_COUNT = LANES[7:0];
  localparam [31:0] IDENTITY = {16'h4C55, 8'h01, LANE_COUNT};

  // Lane register slots
  // Slots 0 to 2 hold the gains, 3 to 11 the matrix, 12 to 26 the curves (five per channel)
  // and 27 the dither bit.
  function [5:0] lane_slot;
    input [11:0] address;
    begin
      if (address <= 12'h002) begin
        lane_slot = {1'b1, 3'd0, address[1:0]};
      end else if ((address >= 12'h010) && (address <= 12'h018)) begin
        lane_slot = {1'b1, 5'd3 + {1'b0, address[3:0]}};
      end else if ((address[11:5] == 7'd1) && (address[4:3] != 2'd3) && (address[2:0] <= 3'd4)) begin
        lane_slot = {1'b1, 5'd12 + 5'd5 * {3'd0, address[4:3]} + {2'd0, address[2:0]}};
      end else if (address == 12'h040) begin
        lane_slot = {1'b1, DITHER_SLOT};
      end else begin
        lane_slot = 6'd0;
      end
    end
  endfunction

  function [15:0] slot_reset;
    input integer slot;
    begin
      if (slot <= 2) begin
        slot_reset = 16'h3C00;
      end else if (slot <= 11) begin
        slot_reset = ((slot == 3) || (slot == 7) || (slot == 11)) ? 16'h3C00 : 16'h0000;
      end else if (slot <= 26) begin
        case ((slot - 12) % 5)
          0: slot_reset = 16'h0400;
          1: slot_reset = 16'h0800;
          2: slot_reset = 16'h1C00;
          default: slot_reset = 16'h0000;
        endcase
      end else begin
        slot_reset = 16'h0000;
      end
    end
  endfunction

  // Decode the request
  wire [11:0] lane_address = request_address[11:0];
  wire [5:0]  slot_code = lane_slot(lane_address);
  wire        slot_defined = slot_code[5];
  wire [4:0]  slot = slot_code[4:0];
  wire        is_id = (request_address == 16'h0000);
  wire        is_status = (request_address == 16'h0001);
  wire        is_scratch = (request_address == 16'h0002);
  wire        is_lane = (request_address[15:12] == 4'h1);
  wire        is_table = (request_address[15:12] == 4'h2);
  wire        is_commit = is_lane & (lane_address == 12'h0FF);
  wire        is_register = is_lane & slot_defined;

  // Sample the pixel side once a cycle
  // pix_running falls at any time. This one register samples it at the edge that takes a request's
  // data word, so the outcome in the header, the push and PIX_READY all follow the same value, which
  // has a whole cycle to settle.
  reg pix_open;

  always @(posedge clk_ring) begin
    pix_open <= pix_running;
  end

  // Outcome
  wire fifo_open = fifo_ready & pix_open;
  wire fifo_full = fifo_level[4];
  wire needs_fifo = is_register | is_commit | is_table;
  wire write_done = is_scratch | (needs_fifo & fifo_open & ~fifo_full);
  wire read_done = is_id | is_status | is_scratch | is_register;

  assign request_done = request_write ? write_done : read_done;

  wire scratch_write = request & request_write & is_scratch;
  wire status_read = request & ~request_write & is_status;

  assign fifo_write = request & request_write & needs_fifo & fifo_open & ~fifo_full;
  assign fifo_data = {is_table, lane_address, request_data[29:0]};

  // Scratch
  reg [31:0] scratch;

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= request_data;
    end
  end

  // Sticky bits
  // PIX_RESET has no reset of its own. It is set while the pixel reset is seen, which the
  // power-up reset guarantees, and a ring reset alone leaves it as it was.
  reg pix_reset_flag;
  reg ring_reset_flag;

  always @(posedge clk_ring) begin
    if (pix_reset_seen | ~pix_open) begin
      pix_reset_flag <= 1'b1;
    end else if (status_read) begin
      pix_reset_flag <= 1'b0;
    end
  end

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      ring_reset_flag <= 1'b1;
    end else if (status_read) begin
      ring_reset_flag <= 1'b0;
    end
  end

  wire [31:0] status = {11'd0, fifo_level, 11'd0, fifo_open, fifo_full, (fifo_level == 5'd0),
                        ring_reset_flag, pix_reset_flag};

  // Copy of the lane registers
  // The copy takes a write when it enters the FIFO, and returns to its reset values while the
  // pixel reset is seen.
  wire        copy_write = fifo_write & is_register;
  wire [15:0] copy_data = (slot == DITHER_SLOT) ? {15'd0, request_data[0]} : request_data[15:0];
  wire [15:0] copy [0:31];

  genvar index;
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_copy
      localparam [15:0] RESET_VALUE = slot_reset(index);
      wire       copy_clock;
      reg [15:0] value;

      lut_clock_gate u_gate (
        .clk         (clk_ring),
        .enable      ((copy_write & (slot == index)) | pix_reset_seen),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
      );

      always @(posedge copy_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= RESET_VALUE;
        end else if (pix_reset_seen) begin
          value <= RESET_VALUE;
        end else begin
          value <= copy_data;
        end
      end

      assign copy[index] = value;
    end

    for (index = SLOTS; index < 32; index = index + 1) begin : g_unused
      assign copy[index] = 16'h0000;
    end
  endgenerate

  // Read mux
  always @(*) begin
    if (is_id) begin
      read_value = IDENTITY;
    end else if (is_status) begin
      read_value = status;
    end else if (is_scratch) begin
      read_value = scratch;
    end else if (is_register) begin
      read_value = {16'd0, copy[slot]};
    end else begin
      read_value = 32'd0;
    end
  end

endmodule

`default_nettype wire
