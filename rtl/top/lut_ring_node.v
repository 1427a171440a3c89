// Control ring node

`default_nettype none

module lut_ring_node #(
  parameter [7:0] NODE = 8'h01
) (
  input  wire        clk_ring,
  input  wire        rst_n,
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [31:0] ring_out_data,
  output wire        request,
  output wire        request_write,
  output wire [15:0] request_address,
  output wire [31:0] request_data,
  input  wire        request_done,
  input  wire [31:0] read_value
);

  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ = 4'd2;
  localparam [1:0] STATUS_REQUEST = 2'd0;
  localparam [1:0] STATUS_DONE = 2'd1;
  localparam [1:0] STATUS_REFUSED = 2'd2;

  // Input stage
  // A reset can end inside a burst, where the next word may be a data word. The node takes a word
  // only once it has seen ring_in_valid at 0, so a burst that runs through the end of the reset is
  // dropped whole. It is neither performed nor forwarded, and the nodes after this one see a gap.
  // The gap may lie in the last cycle of the reset, so the register that remembers it has no reset.
  reg        previous_valid;
  reg        aligned;
  reg        in_valid;
  reg        in_taken;
  reg [31:0] in_data;

  always @(posedge clk_ring) begin
    previous_valid <= ring_in_valid;
  end

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      in_valid <= 1'b0;
      in_taken <= 1'b0;
      in_data <= 32'd0;
    end else begin
      aligned <= aligned | ~previous_valid;
      in_valid <= ring_in_valid;
      in_taken <= aligned | ~previous_valid;
      in_data <= ring_in_data;
    end
  end

  wire in_word = in_valid & in_taken;

  // Middle stage
  reg        middle_valid;
  reg        middle_header;
  reg        middle_replace;
  reg [31:0] middle_data;
  reg [31:0] answer;

  // Words alternate between header and data while the valid bit stays 1.
  wire in_header = in_word & ~(middle_valid & middle_header);

  // Decide on the header in the middle stage, with its data word in the input stage
  wire [7:0] header_node = middle_data[31:24];
  wire [3:0] header_op = middle_data[23:20];
  wire [1:0] header_status = middle_data[19:18];

  assign request = middle_valid & middle_header & in_word & (header_node == NODE) &
                   ((header_op == OP_WRITE) | (header_op == OP_READ)) &
                   (header_status == STATUS_REQUEST);
  assign request_write = (header_op == OP_WRITE);
  assign request_address = middle_data[15:0];
  assign request_data = in_data;

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_header <= 1'b0;
      middle_replace <= 1'b0;
      middle_data <= 32'd0;
    end else begin
      middle_valid <= in_word;
      middle_header <= in_header;
      middle_replace <= request & ~request_write & request_done;
      middle_data <= in_data;
    end
  end

  // Hold the value read
  always @(posedge clk_ring) begin
    if (request) begin
      answer <= read_value;
    end
  end

  // Output stage
  // The output registers take the reset at their data inputs, so the next node sees the ports
  // change only at a clock edge.
  wire [1:0] outcome = request_done ? STATUS_DONE : STATUS_REFUSED;

  always @(posedge clk_ring) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= middle_valid;
      if (request) begin
        ring_out_data <= {middle_data[31:20], outcome, middle_data[17:0]};
      end else if (middle_replace) begin
        ring_out_data <= answer;
      end else begin
        ring_out_data <= middle_data;
      end
    end
  end

endmodule

`default_nettype wire
