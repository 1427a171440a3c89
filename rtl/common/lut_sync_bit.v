// Bit synchronizer

`default_nettype none

module lut_sync_bit (
  input  wire clk,
  input  wire async_in,
  output wire sync_out
);

  reg capture;
  reg settled;

  // Sample twice in the receiving clock
  always @(posedge clk) begin
    capture <= async_in;
    settled <= capture;
  end

  assign sync_out = settled;

endmodule

`default_nettype wire
