// Coincidence feeder between the lane merge and the singles port.
// It fills each single's epoch tag, tracks the newest epoch field that has
// gone out, and slips a marker word into a cycle in which the merge offers no
// single. A two-word output buffer drives the port, so the ready towards the
// merge is a register and singles_ready stops at this module.
module coinc_feeder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire [4:0]  epoch_shift,
  input  wire        marker_enable,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  output wire        in_ready,
  output reg         singles_valid,
  output reg  [63:0] singles_data,
  input  wire        singles_ready,
  output reg  [7:0]  single_sent
);

  // epoch shift, taken as 4 below 4
  reg [4:0]  shift;
  reg [4:0]  field_width;
  reg [31:0] field_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 5'd24;
      field_width <= 5'd8;
      field_mask <= 32'hFF00_0000;
    end else if (epoch_shift < 5'd4) begin
      shift <= 5'd4;
      field_width <= 5'd28;
      field_mask <= 32'hFFFF_FFF0;
    end else begin
      shift <= epoch_shift;
      field_width <= 5'd0 - epoch_shift;  // 32 - S in five bits
      field_mask <= 32'hFFFF_FFFF << epoch_shift;
    end
  end

  // marked epoch
  reg        check_valid;
  reg [31:0] check_time;
  reg [31:0] marked_field;
  reg        wrap_step;
  reg [30:0] wraps;
  reg [31:0] marker_epoch;
  reg [1:0]  marker_hold;
  reg        marker_due;

  // We compare both fields shifted up to bit 31, so that the modulo
  // 2^(32 - S) rule becomes the sign of one 32-bit difference.
  wire [31:0] check_field = check_time >> shift;
  wire [31:0] check_diff = (check_time & field_mask) - (marked_field << shift);
  wire        newer = check_valid & (check_diff != 32'd0) & ~check_diff[31];
  wire        wrapped = check_field < marked_field;

  wire [63:0] marker_word = {1'b1, 9'd0, marked_field[5:0], 16'd0, marker_epoch};

  // A marker waits while a single is being checked and for two cycles after
  // an update, until marker_epoch has caught up, so that it never carries an
  // epoch older than a single ahead of it.
  wire send_marker = ~in_valid & marker_due & marker_enable & ~check_valid & ~|marker_hold;

  wire [31:0] single_field = in_data[31:0] >> shift;
  wire [63:0] single_word = {in_data[63:54], single_field[5:0], in_data[47:0]};
  wire        next_valid = in_valid | send_marker;
  wire [63:0] next_word = in_valid ? single_word : marker_word;

  // output buffer
  reg        skid_valid;
  reg [63:0] skid_data;

  wire accept = next_valid & ~skid_valid;
  wire port_free = srst_n & (~singles_valid | singles_ready);

  assign in_ready = ~skid_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (accept & ~port_free) begin
      skid_data <= next_word;
    end
  end

  // The port registers take the synchronous reset, so that singles_valid
  // falls only at a clock edge.
  always @(posedge clk) begin
    if (!srst_n) begin
      singles_valid <= 1'b0;
      singles_data <= 64'd0;
    end else if (port_free) begin
      singles_valid <= skid_valid | accept;
      if (skid_valid) begin
        singles_data <= skid_data;
      end else if (accept) begin
        singles_data <= next_word;
      end
    end
  end

  // epoch tracking
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      marked_field <= 32'd0;
      wrap_step <= 1'b0;
      wraps <= 31'd0;
      marker_epoch <= 32'd0;
      marker_hold <= 2'd0;
      marker_due <= 1'b0;
    end else begin
      check_valid <= accept & in_valid;
      wrap_step <= newer & wrapped;
      marker_hold <= {marker_hold[0], newer};
      marker_epoch <= ({1'b0, wraps} << field_width) + marked_field;
      if (wrap_step) begin
        wraps <= wraps + 31'd1;
      end
      if (newer) begin
        marked_field <= check_field;
        marker_due <= 1'b1;
      end else if (accept & send_marker) begin
        marker_due <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (accept & in_valid) begin
      check_time <= in_data[31:0];
    end
  end

  // per-block delivery pulses
  wire delivered = singles_valid & singles_ready & ~singles_data[63];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_sent <= 8'd0;
    end else begin
      single_sent <= {8{delivered}} & (8'd1 << singles_data[62:60]);
    end
  end

endmodule
