// Lukmanier-LUT top level

`default_nettype none

module lut_top #(
  parameter       LANES = 4,
  parameter [7:0] NODE = 8'h01
) (
  input  wire         clk_pix,
  input  wire         clk_ring,
  input  wire         rst_pix_n,
  input  wire         rst_ring_n,
  input  wire [191:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output wire [119:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tuser,
  output wire         m_axis_tlast,
  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [26:0]  scan_in,
  output wire [26:0]  scan_out
);

  // Resets
  wire             pix_sync_rst_n;
  wire [LANES-1:0] lane_rst_n;
  wire             ring_reset_seen;
  wire             ring_sync_rst_n;
  wire             pix_reset_seen;
  wire             pix_running;

  lut_reset_control #(
    .LANES (LANES)
  ) u_reset_control (
    .clk_pix         (clk_pix),
    .clk_ring        (clk_ring),
    .rst_pix_n       (rst_pix_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .pix_sync_rst_n  (pix_sync_rst_n),
    .lane_rst_n      (lane_rst_n),
    .ring_reset_seen (ring_reset_seen),
    .ring_sync_rst_n (ring_sync_rst_n),
    .pix_reset_seen  (pix_reset_seen),
    .pix_running     (pix_running)
  );

  // Input register
  wire [LANES-1:0]    px_valid;
  wire [LANES-1:0]    px_sof;
  wire [LANES-1:0]    px_eol;
  wire [48*LANES-1:0] px_data;

  lut_stream_split #(
    .LANES (LANES)
  ) u_split (
    .clk           (clk_pix),
    .rst_n         (pix_sync_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .px_valid      (px_valid),
    .px_sof        (px_sof),
    .px_eol        (px_eol),
    .px_data       (px_data)
  );

  // Ring node
  wire        request;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire        request_done;
  wire [31:0] read_value;

  lut_ring_node #(
    .NODE (NODE)
  ) u_node (
    .clk_ring        (clk_ring),
    .rst_n           (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_done    (request_done),
    .read_value      (read_value)
  );

  // Register file
  wire        fifo_ring_ready;
  wire [4:0]  fifo_level;
  wire        fifo_write;
  wire [42:0] fifo_write_data;

  lut_register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk_ring        (clk_ring),
    .rst_n           (ring_sync_rst_n),
    .scan_en         (scan_en),
    .pix_reset_seen  (pix_reset_seen),
    .pix_running     (pix_running),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_done    (request_done),
    .read_value      (read_value),
    .fifo_ready      (fifo_ring_ready),
    .fifo_level      (fifo_level),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data)
  );

  // Write FIFO
  wire        fifo_read;
  wire [42:0] fifo_read_data;
  wire        fifo_pix_ready;
  wire        fifo_empty;

  lut_write_fifo u_fifo (
    .scan_en      (scan_en),
    .clk_ring     (clk_ring),
    .ring_stop    (~ring_sync_rst_n | pix_reset_seen),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .ring_ready   (fifo_ring_ready),
    .ring_level   (fifo_level),
    .clk_pix      (clk_pix),
    .pix_stop     (~pix_sync_rst_n | ring_reset_seen),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .pix_ready    (fifo_pix_ready),
    .pix_empty    (fifo_empty)
  );

  // Configuration broadcast
  wire [LANES-1:0]    cfg_valid;
  wire [LANES-1:0]    cfg_start;
  wire [16*LANES-1:0] cfg_data;
  wire [LANES-1:0]    cfg_busy;

  lut_cfg_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk        (clk_pix),
    .rst_n      (pix_sync_rst_n),
    .fifo_ready (fifo_pix_ready),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_read_data),
    .fifo_read  (fifo_read),
    .lane_busy  (cfg_busy),
    .cfg_valid  (cfg_valid),
    .cfg_start  (cfg_start),
    .cfg_data   (cfg_data)
  );

  // Lanes
  wire [LANES-1:0]    result_valid;
  wire [LANES-1:0]    result_sof;
  wire [LANES-1:0]    result_eol;
  wire [30*LANES-1:0] result_data;
  wire [23:0]         lane_scan_out;

  lut_lane u_lane0 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (lane_rst_n[0]),
    .px_in_valid  (px_valid[0]),
    .px_in_sof    (px_sof[0]),
    .px_in_eol    (px_eol[0]),
    .px_in_data   (px_data[47:0]),
    .px_out_valid (result_valid[0]),
    .px_out_sof   (result_sof[0]),
    .px_out_eol   (result_eol[0]),
    .px_out_data  (result_data[29:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_start    (cfg_start[0]),
    .cfg_data     (cfg_data[15:0]),
    .cfg_busy     (cfg_busy[0]),
    .lane_id      (2'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (lane_scan_out[5:0])
  );

  lut_lane u_lane1 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (lane_rst_n[1]),
    .px_in_valid  (px_valid[1]),
    .px_in_sof    (px_sof[1]),
    .px_in_eol    (px_eol[1]),
    .px_in_data   (px_data[95:48]),
    .px_out_valid (result_valid[1]),
    .px_out_sof   (result_sof[1]),
    .px_out_eol   (result_eol[1]),
    .px_out_data  (result_data[59:30]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_start    (cfg_start[1]),
    .cfg_data     (cfg_data[31:16]),
    .cfg_busy     (cfg_busy[1]),
    .lane_id      (2'd1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (lane_scan_out[11:6])
  );

  generate
    if (LANES > 2) begin : g_lane2
      lut_lane u_lane2 (
        .clk_pix      (clk_pix),
        .rst_pix_n    (lane_rst_n[2]),
        .px_in_valid  (px_valid[2]),
        .px_in_sof    (px_sof[2]),
        .px_in_eol    (px_eol[2]),
        .px_in_data   (px_data[143:96]),
        .px_out_valid (result_valid[2]),
        .px_out_sof   (result_sof[2]),
        .px_out_eol   (result_eol[2]),
        .px_out_data  (result_data[89:60]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_start    (cfg_start[2]),
        .cfg_data     (cfg_data[47:32]),
        .cfg_busy     (cfg_busy[2]),
        .lane_id      (2'd2),
        .scan_en      (scan_en),
        .scan_in      (scan_in[17:12]),
        .scan_out     (lane_scan_out[17:12])
      );
    end else begin : g_no_lane2
      assign lane_scan_out[17:12] = 6'd0;
    end

    if (LANES > 3) begin : g_lane3
      lut_lane u_lane3 (
        .clk_pix      (clk_pix),
        .rst_pix_n    (lane_rst_n[3]),
        .px_in_valid  (px_valid[3]),
        .px_in_sof    (px_sof[3]),
        .px_in_eol    (px_eol[3]),
        .px_in_data   (px_data[191:144]),
        .px_out_valid (result_valid[3]),
        .px_out_sof   (result_sof[3]),
        .px_out_eol   (result_eol[3]),
        .px_out_data  (result_data[119:90]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_start    (cfg_start[3]),
        .cfg_data     (cfg_data[63:48]),
        .cfg_busy     (cfg_busy[3]),
        .lane_id      (2'd3),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:18]),
        .scan_out     (lane_scan_out[23:18])
      );
    end else begin : g_no_lane3
      assign lane_scan_out[23:18] = 6'd0;
    end
  endgenerate

  // Output register
  lut_stream_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk_pix),
    .rst_n         (pix_sync_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid[0]),
    .result_sof    (result_sof[0]),
    .result_eol    (result_eol[0]),
    .result_data   (result_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata)
  );

  // Scan chains 24 to 26 are stitched after scan insertion
  assign scan_out = {3'b000, lane_scan_out};

endmodule

`default_nettype wire
