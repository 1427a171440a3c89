// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

  localparam real PIXEL_PERIOD = 9.259;
  localparam real RING_PERIOD = 20.0;
  localparam real RESET_LENGTH = 320.0;
  localparam integer WATCH_CYCLES = 200;
  localparam integer LANES = 4;

  reg clk_pix = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_pix_n = 1'b1;
  reg rst_ring_n = 1'b1;
  reg watching = 1'b0;
  integer faults = 0;
  integer cycle;
  string vcd_file;

  wire [119:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [26:0] scan_out;

  lut_top dut (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(192'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out)
  );

  // Run both clocks from the start
  always #(PIXEL_PERIOD / 2) clk_pix = ~clk_pix;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // Collect the control signals that must be known
  wire [3:0] top_controls = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, ring_out_valid};
  wire [10:0] lane_controls [0:LANES-1];
  assign lane_controls[0] = {dut.u_lane0.rst_pix_n, dut.u_lane0.px_in_valid, dut.u_lane0.px_in_sof,
                             dut.u_lane0.px_in_eol, dut.u_lane0.cfg_valid, dut.u_lane0.cfg_start,
                             dut.u_lane0.scan_en, dut.u_lane0.px_out_valid, dut.u_lane0.px_out_sof,
                             dut.u_lane0.px_out_eol, dut.u_lane0.cfg_busy};
  assign lane_controls[1] = {dut.u_lane1.rst_pix_n, dut.u_lane1.px_in_valid, dut.u_lane1.px_in_sof,
                             dut.u_lane1.px_in_eol, dut.u_lane1.cfg_valid, dut.u_lane1.cfg_start,
                             dut.u_lane1.scan_en, dut.u_lane1.px_out_valid, dut.u_lane1.px_out_sof,
                             dut.u_lane1.px_out_eol, dut.u_lane1.cfg_busy};
  assign lane_controls[2] = {dut.g_lane2.u_lane2.rst_pix_n, dut.g_lane2.u_lane2.px_in_valid,
                             dut.g_lane2.u_lane2.px_in_sof, dut.g_lane2.u_lane2.px_in_eol,
                             dut.g_lane2.u_lane2.cfg_valid, dut.g_lane2.u_lane2.cfg_start,
                             dut.g_lane2.u_lane2.scan_en, dut.g_lane2.u_lane2.px_out_valid,
                             dut.g_lane2.u_lane2.px_out_sof, dut.g_lane2.u_lane2.px_out_eol,
                             dut.g_lane2.u_lane2.cfg_busy};
  assign lane_controls[3] = {dut.g_lane3.u_lane3.rst_pix_n, dut.g_lane3.u_lane3.px_in_valid,
                             dut.g_lane3.u_lane3.px_in_sof, dut.g_lane3.u_lane3.px_in_eol,
                             dut.g_lane3.u_lane3.cfg_valid, dut.g_lane3.u_lane3.cfg_start,
                             dut.g_lane3.u_lane3.scan_en, dut.g_lane3.u_lane3.px_out_valid,
                             dut.g_lane3.u_lane3.px_out_sof, dut.g_lane3.u_lane3.px_out_eol,
                             dut.g_lane3.u_lane3.cfg_busy};
  localparam string LANE_CONTROL_NAMES = "rst_pix_n px_in_valid px_in_sof px_in_eol cfg_valid cfg_start scan_en px_out_valid px_out_sof px_out_eol cfg_busy";

  // Check the controls on every pixel edge once the reset has been held long enough
  always @(negedge clk_pix) begin
    if (watching) begin
      if ($isunknown(top_controls)) begin
        if (faults < 10)
          $display("reset-check: %t: tvalid %b tuser %b tlast %b ring_out_valid %b", $realtime,
                   m_axis_tvalid, m_axis_tuser, m_axis_tlast, ring_out_valid);
        faults = faults + 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(lane_controls[lane])) begin
          if (faults < 10)
            $display("reset-check: %t: lane %0d controls %b (%s)", $realtime, lane, lane_controls[lane],
                     LANE_CONTROL_NAMES);
          faults = faults + 1;
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "reset_check.vcd";

    // Start both resets a few cycles in, from an unknown state
    #(3 * RING_PERIOD + 1.0);
    $display("reset-check: both resets asserted for %0.0f ns", RESET_LENGTH);
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    watching = 1'b1;
    rst_pix_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset-check: both resets released, watching the controls for %0d pixel cycles", WATCH_CYCLES);

    // Let the reset synchronizers and the lanes' timed reset settle
    for (cycle = 0; cycle < WATCH_CYCLES; cycle++)
      @(posedge clk_pix);

    // Dump every signal once, for the list of unknown registers
    @(negedge clk_pix);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    #1;
    $dumpflush;
    if (faults != 0)
      $error("reset-check: SIMULATION FAIL, %0d unknown control samples", faults);
    else
      $display("reset-check: SIMULATION PASS, controls known from the end of reset on");
    $finish;
  end

endmodule
