// Reset control

`default_nettype none

module lut_reset_control #(
  parameter LANES = 4
) (
  input  wire             clk_pix,
  input  wire             clk_ring,
  input  wire             rst_pix_n,
  input  wire             rst_ring_n,
  input  wire             test_mode,
  output wire             pix_sync_rst_n,
  output wire [LANES-1:0] lane_rst_n,
  output wire             ring_reset_seen,
  output wire             ring_sync_rst_n,
  output wire             pix_reset_seen,
  output wire             pix_running
);

  // Pixel domain, asserted and released on clk_pix
  // Every register of the domain takes this one or the lanes' copy of it, so a reset edge never
  // lands between two clock edges of the flops downstream or of the formatter at the outputs.
  wire pix_settled_n;

  lut_sync_bit u_pix_sync (
    .clk      (clk_pix),
    .async_in (rst_pix_n),
    .sync_out (pix_settled_n)
  );

  assign pix_sync_rst_n = test_mode ? rst_pix_n : pix_settled_n;

  // Time the lane resets
  // One register per lane, all loaded from the same synchronizer, so every lane enters and
  // leaves reset at the same edge, one cycle after the top's own pixel logic.
  reg [LANES-1:0] lane_timed_n;

  always @(posedge clk_pix) begin
    lane_timed_n <= {LANES{pix_settled_n}};
  end

  assign lane_rst_n = test_mode ? {LANES{rst_pix_n}} : lane_timed_n;

  // Ring reset as seen on clk_pix
  wire ring_seen_n;

  lut_sync_bit u_ring_seen_sync (
    .clk      (clk_pix),
    .async_in (rst_ring_n),
    .sync_out (ring_seen_n)
  );

  assign ring_reset_seen = test_mode ? ~rst_ring_n : ~ring_seen_n;

  // Ring domain, asserted and released on clk_ring
  // The node and the register file take this one, so the next ring node never samples a word that
  // a reset clears between two edges.
  wire ring_settled_n;

  lut_sync_bit u_ring_sync (
    .clk      (clk_ring),
    .async_in (rst_ring_n),
    .sync_out (ring_settled_n)
  );

  assign ring_sync_rst_n = test_mode ? rst_ring_n : ring_settled_n;

  // Pixel reset as seen on clk_ring
  wire pix_seen_n;

  lut_sync_bit u_pix_seen_sync (
    .clk      (clk_ring),
    .async_in (rst_pix_n),
    .sync_out (pix_seen_n)
  );

  assign pix_reset_seen = test_mode ? ~rst_pix_n : ~pix_seen_n;

  // Pixel side running, as the ring side decides on it
  // Cleared at once by the pixel reset and released through a synchronizer in clk_ring, so that no
  // request decided after the fall of rst_pix_n finds the FIFO ready.
  lut_reset_sync u_pix_running (
    .clk       (clk_ring),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_running)
  );

endmodule

`default_nettype wire
