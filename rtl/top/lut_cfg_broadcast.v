// Configuration broadcast

`default_nettype none

module lut_cfg_broadcast #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                fifo_ready,
  input  wire                fifo_empty,
  input  wire [42:0]         fifo_data,
  output wire                fifo_read,
  input  wire [LANES-1:0]    lane_busy,
  output reg  [LANES-1:0]    cfg_valid,
  output reg  [LANES-1:0]    cfg_start,
  output reg  [16*LANES-1:0] cfg_data
);

  // Sample the lanes' busy flags
  reg [LANES-1:0] busy_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= {LANES{1'b1}};
    end else begin
      busy_seen <= lane_busy;
    end
  end

  // Pop decision
  // A write popped at edge p is in the beat register at p, the broadcast registers at p+1 and
  // p+2, the lane input register from p+3 to p+5, the lane queue and its cfg_busy at p+6 and
  // the busy sample at p+7, so the first decision that sees it is the one for edge p+8. Pops
  // are at least three edges apart, so at most three writes (this one and the two before it)
  // are in flight beyond what cfg_busy shows. The lane queue has room for five.
  reg  [1:0] beats_left;
  wire       lanes_free = ~|busy_seen;

  assign fifo_read = fifo_ready & ~fifo_empty & lanes_free & (beats_left == 2'd0);

  // Hold the data beats of the write taken
  reg [15:0] data_high;
  reg [15:0] data_low;

  always @(posedge clk) begin
    if (fifo_read) begin
      data_high <= {2'b00, fifo_data[29:16]};
      data_low <= fifo_data[15:0];
    end
  end

  // Send the address beat, then the two data beats
  reg        beat_valid;
  reg        beat_start;
  reg [15:0] beat_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      if (fifo_read) begin
        beats_left <= 2'd2;
      end else if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
      end
      beat_valid <= fifo_read | (beats_left != 2'd0);
      beat_start <= fifo_read;
    end
  end

  always @(posedge clk) begin
    if (fifo_read) begin
      beat_data <= {3'b000, fifo_data[42:30]};
    end else if (beats_left == 2'd2) begin
      beat_data <= data_high;
    end else begin
      beat_data <= data_low;
    end
  end

  // Broadcast registers
  // The first is shared, the second is repeated for each lane.
  reg        shared_valid;
  reg        shared_start;
  reg [15:0] shared_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_valid <= 1'b0;
      shared_start <= 1'b0;
      cfg_valid <= {LANES{1'b0}};
      cfg_start <= {LANES{1'b0}};
    end else begin
      shared_valid <= beat_valid;
      shared_start <= beat_start;
      cfg_valid <= {LANES{shared_valid}};
      cfg_start <= {LANES{shared_start}};
    end
  end

  always @(posedge clk) begin
    shared_data <= beat_data;
    cfg_data <= {LANES{shared_data}};
  end

endmodule

`default_nettype wire
