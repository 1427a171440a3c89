// Reset synchronizer

`default_nettype none

module lut_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg capture_n;
  reg settled_n;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture_n <= 1'b0;
      settled_n <= 1'b0;
    end else begin
      capture_n <= 1'b1;
      settled_n <= capture_n;
    end
  end

  // Hand the port through in test mode
  assign rst_out_n = test_mode ? rst_in_n : settled_n;

endmodule

`default_nettype wire
