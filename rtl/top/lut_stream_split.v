// Input register and split

`default_nettype none

module lut_stream_split #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [191:0]        s_axis_tdata,
  input  wire                s_axis_tvalid,
  input  wire                s_axis_tuser,
  input  wire                s_axis_tlast,
  output reg  [LANES-1:0]    px_valid,
  output wire [LANES-1:0]    px_sof,
  output wire [LANES-1:0]    px_eol,
  output wire [48*LANES-1:0] px_data
);

  // Capture the sideband once per lane
  // The side bits are taken raw and qualified after the register, so that every input
  // register sees its port directly and none hides behind a gate from the clock tree's
  // early clocking of the input registers.
  reg [LANES-1:0] user;
  reg [LANES-1:0] last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= {LANES{1'b0}};
      user <= {LANES{1'b0}};
      last <= {LANES{1'b0}};
    end else begin
      px_valid <= {LANES{s_axis_tvalid}};
      user <= {LANES{s_axis_tuser}};
      last <= {LANES{s_axis_tlast}};
    end
  end

  assign px_sof = px_valid & user;
  assign px_eol = px_valid & last;

  // Capture each lane's pixel on a valid beat
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire        pixel_clock;
      reg  [47:0] pixel;

      lut_clock_gate u_gate (
        .clk         (clk),
        .enable      (s_axis_tvalid),
        .test_enable (scan_en),
        .gated_clk   (pixel_clock)
      );

      always @(posedge pixel_clock) begin
        pixel <= s_axis_tdata[48*lane+47:48*lane];
      end

      assign px_data[48*lane+47:48*lane] = pixel;
    end
  endgenerate

endmodule

`default_nettype wire
