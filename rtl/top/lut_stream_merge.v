// Output merge register

`default_nettype none

module lut_stream_merge #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                result_valid,
  input  wire                result_sof,
  input  wire                result_eol,
  input  wire [30*LANES-1:0] result_data,
  output reg                 m_axis_tvalid,
  output reg                 m_axis_tuser,
  output reg                 m_axis_tlast,
  output wire [119:0]        m_axis_tdata
);

  // Sideband, taken from lane 0 since the lanes run in lockstep
  // The output registers take the reset at their data inputs, so the formatter sees the ports
  // change only at a clock edge, as with any other result.
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= result_valid;
      m_axis_tuser <= result_valid & result_sof;
      m_axis_tlast <= result_valid & result_eol;
    end
  end

  // Hold the pixels until the next result
  wire               result_clock;
  reg [30*LANES-1:0] pixels;

  lut_clock_gate u_gate (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always @(posedge result_clock) begin
    if (!rst_n) begin
      pixels <= {30*LANES{1'b0}};
    end else begin
      pixels <= result_data;
    end
  end

  // Tie the fields of absent lanes to 0
  generate
    if (LANES < 4) begin : g_absent
      assign m_axis_tdata = {{30*(4-LANES){1'b0}}, pixels};
    end else begin : g_full
      assign m_axis_tdata = pixels;
    end
  endgenerate

endmodule

`default_nettype wire
