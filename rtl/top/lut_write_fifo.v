// Configuration write FIFO

`default_nettype none

module lut_write_fifo #(
  parameter WIDTH = 43
) (
  input  wire             scan_en,
  input  wire             clk_ring,
  input  wire             ring_stop,
  input  wire             write_enable,
  input  wire [WIDTH-1:0] write_data,
  output wire             ring_ready,
  output wire [4:0]       ring_level,
  input  wire             clk_pix,
  input  wire             pix_stop,
  input  wire             read_enable,
  output wire [WIDTH-1:0] read_data,
  output wire             pix_ready,
  output wire             pix_empty
);

  localparam DEPTH = 16;

  function [4:0] gray_to_binary;
    input [4:0] gray;
    integer position;
    begin
      for (position = 0; position < 5; position = position + 1) begin
        gray_to_binary[position] = ^(gray >> position);
      end
    end
  endfunction

  function [4:0] binary_to_gray;
    input [4:0] binary;
    begin
      binary_to_gray = binary ^ (binary >> 1);
    end
  endfunction

  // Emptying under reset
  // The pointers have no reset. A stop request (either reset, each side through its own
  // synchronizer) halts pushing or popping at once, and a side clears its own pointer only
  // once it sees the other side halted, so a pointer never jumps while the other side uses it.
  // Worst case for either reset alone, counting three edges for each synchronizer:
  //   both sides halted      4 clk_ring cycles (80 ns)
  //   both pointers cleared  117 ns
  //   cleared read pointer   seen on the ring side by 177 ns, about 9 clk_ring cycles
  // The minimum reset of 320 ns (16 clk_ring cycles) covers this, and neither side resumes
  // before the reset port rises.
  reg  ring_halt;
  reg  pix_halt;
  wire ring_halt_seen;
  wire pix_halt_seen;

  lut_sync_bit u_ring_halt_sync (
    .clk      (clk_pix),
    .async_in (ring_halt),
    .sync_out (ring_halt_seen)
  );

  lut_sync_bit u_pix_halt_sync (
    .clk      (clk_ring),
    .async_in (pix_halt),
    .sync_out (pix_halt_seen)
  );

  wire ring_clear = ring_halt & pix_halt_seen;
  wire pix_clear = pix_halt & ring_halt_seen;

  // Ring side
  // The entry is written at the push edge and the pointer moves one edge later. A ring reset
  // that cuts the push can then only leave a half-written entry that the pointer has not reached, or catch the
  // one Gray bit that the move changes, and either way the pixel side reads a whole write or none.
  reg  [4:0] write_gray;
  reg        write_pending;
  wire [4:0] write_binary = gray_to_binary(write_gray);
  wire [4:0] read_gray_seen;
  wire [4:0] level = write_binary - gray_to_binary(read_gray_seen);

  always @(posedge clk_ring) begin
    ring_halt <= ring_stop;
  end

  always @(posedge clk_ring) begin
    write_pending <= write_enable & ~ring_clear;
  end

  always @(posedge clk_ring) begin
    if (ring_clear) begin
      write_gray <= 5'd0;
    end else if (write_pending) begin
      write_gray <= binary_to_gray(write_binary + 5'd1);
    end
  end

  assign ring_ready = ~ring_halt;
  assign ring_level = ring_halt ? 5'd0 : level;

  // Storage
  // No reset, so a reset edge never changes an entry that the pixel side reads.
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire             entry_clock;
      reg  [WIDTH-1:0] value;

      lut_clock_gate u_gate (
        .clk         (clk_ring),
        .enable      (write_enable & (write_binary[3:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= write_data;
      end

      assign entry[index] = value;
    end
  endgenerate

  // Pixel side
  // The entry index is kept beside the Gray pointer to keep the decode off the read path.
  reg  [4:0] read_gray;
  reg  [3:0] read_index;
  wire [4:0] read_binary = gray_to_binary(read_gray);
  wire [4:0] write_gray_seen;

  always @(posedge clk_pix) begin
    pix_halt <= pix_stop;
  end

  always @(posedge clk_pix) begin
    if (pix_clear) begin
      read_gray <= 5'd0;
      read_index <= 4'd0;
    end else if (read_enable) begin
      read_gray <= binary_to_gray(read_binary + 5'd1);
      read_index <= read_binary[3:0] + 4'd1;
    end
  end

  assign pix_ready = ~pix_halt;
  assign pix_empty = (read_gray == write_gray_seen);
  assign read_data = entry[read_index];

  // Pointer synchronizers
  generate
    for (index = 0; index < 5; index = index + 1) begin : g_pointer
      lut_sync_bit u_write_sync (
        .clk      (clk_pix),
        .async_in (write_gray[index]),
        .sync_out (write_gray_seen[index])
      );

      lut_sync_bit u_read_sync (
        .clk      (clk_ring),
        .async_in (read_gray[index]),
        .sync_out (read_gray_seen[index])
      );
    end
  endgenerate

endmodule

`default_nettype wire
