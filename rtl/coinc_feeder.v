// Coincidence feeder between the lane merge and the singles port.
// Each single spends one cycle in a check register, where its epoch tag is filled in and its epoch field is
// compared with the marked one, and then enters a two-word output buffer that drives the port. A newer field
// updates the marker word register at the same edge at which its single enters the buffer, so a due marker
// can take the very next cycle in which the check register is empty, and no epoch compare sits in front of
// the buffer.
module coinc_feeder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        scan_en,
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
  wire [4:0] next_shift = (epoch_shift < 5'd4) ? 5'd4 : epoch_shift;

  // field mask from bit 4 up, since S is at least 4
  reg [4:0]  shift;
  reg [4:0]  field_width;
  reg [27:0] field_mask;
  reg        realign;
  wire       shift_clk;

  // The width and the mask follow from S alone, so all three registers change together and only when S does.
  wire shift_load = next_shift != shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      realign <= 1'b0;
    else
      realign <= shift_load;
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 5'd24;
      field_width <= 5'd8;
      field_mask <= 28'hFF0_0000;
    end else begin
      shift <= next_shift;
      field_width <= 5'd0 - next_shift;  // 32 - S in five bits
      field_mask <= 28'hFFF_FFFF << (next_shift - 5'd4);
    end
  end

  // check register
  reg        check_valid;
  reg [63:0] check_data;
  wire       check_clk;

  // output buffer
  reg        skid_valid;
  reg [63:0] skid_data;
  wire       skid_clk;

  // A single waits in the check register for the cycle after a change of S, while the marked field is
  // shifted anew, so that no shifter sits in front of the compare.
  wire room = ~skid_valid;
  wire check_free = room & ~realign;
  wire check_load = in_valid & in_ready;

  assign in_ready = ~check_valid | check_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else if (check_load)
      check_valid <= 1'b1;
    else if (check_free)
      check_valid <= 1'b0;
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always @(posedge check_clk) begin
    check_data <= in_data;
  end

  // marked epoch
  reg [31:0] marked_field;
  reg [27:0] marked_aligned;
  reg [30:0] wraps;
  reg [31:0] wrap_base;
  reg [31:0] wrap_next;
  reg        wrap_fresh;
  reg [5:0]  marker_tag;
  reg [31:0] marker_epoch;
  reg        marker_due;
  wire       marker_clk;
  wire       aligned_clk;
  wire       wraps_clk;
  wire       wrap_base_clk;

  // We keep the marked field shifted up by S as well, so that the modulo 2^(32 - S) rule becomes the sign
  // of one difference of two registers, and its borrow tells a wrap past zero.
  wire [31:0] check_time = check_data[31:0];
  wire [31:0] check_field = check_time >> shift;
  wire [27:0] check_aligned = check_time[31:4] & field_mask;
  wire [28:0] difference = {1'b0, check_aligned} - {1'b0, marked_aligned};
  wire        newer = (difference[27:0] != 28'd0) & ~difference[27];
  wire        wrapped = difference[28];
  wire [31:0] marked_shifted = marked_field << shift;
  wire [30:0] wraps_plus = wraps + 31'd1;

  // The extended epoch is the wrap count above the field, so the field is simply ORed in. The count and the
  // count plus one are shifted into registers of their own, which keeps the shifters behind registers alone.
  // In the cycle after a wrap the second register holds the current count. The next single cannot wrap
  // again, because the marked field has just passed zero and a newer field lies less than half the range on.
  wire [31:0] wrap_now = wrap_fresh ? wrap_next : wrap_base;
  wire [31:0] check_epoch = (wrapped ? wrap_next : wrap_now) | check_field;

  // single or due marker into the buffer
  wire [63:0] single_word = {check_data[63:54], check_field[5:0], check_data[47:0]};
  wire [63:0] marker_word = {1'b1, 9'd0, marker_tag, 16'd0, marker_epoch};
  wire        send_marker = ~check_valid & marker_due & marker_enable;
  wire        next_valid = (check_valid & ~realign) | send_marker;
  wire [63:0] next_word = check_valid ? single_word : marker_word;

  wire accept = next_valid & room;
  wire single_leaves = accept & check_valid;
  wire update = single_leaves & newer;
  wire port_free = srst_n & (~singles_valid | singles_ready);

  wire aligned_load = update | realign;
  wire wraps_load = update & wrapped;

  // marker due and wrap flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_fresh <= 1'b0;
      marker_due <= 1'b0;
    end else begin
      if (update)
        marker_due <= 1'b1;
      else if (accept & ~check_valid)
        marker_due <= 1'b0;

      wrap_fresh <= wraps_load;
    end
  end

  // marker word and marked field
  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_field <= 32'd0;
      marker_tag <= 6'd0;
      marker_epoch <= 32'd0;
    end else begin
      marked_field <= check_field;
      marker_tag <= check_field[5:0];
      marker_epoch <= check_epoch;
    end
  end

  // aligned marked field
  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_load),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always @(posedge aligned_clk or negedge rst_n) begin
    if (!rst_n)
      marked_aligned <= 28'd0;
    else if (update)
      marked_aligned <= check_aligned;
    else
      marked_aligned <= marked_shifted[31:4];
  end

  // wrap count
  clock_gate u_wraps_gate (
    .clk         (clk),
    .enable      (wraps_load),
    .test_enable (scan_en),
    .gated_clk   (wraps_clk)
  );

  always @(posedge wraps_clk or negedge rst_n) begin
    if (!rst_n)
      wraps <= 31'd0;
    else
      wraps <= wraps_plus;
  end

  // Both shifted counts follow from wraps and field_width, which change only at an edge that sets
  // wrap_fresh or realign. The counts can therefore differ from what they hold only in the cycle after
  // such an edge, and that is when the gate opens.
  wire wrap_base_load = wrap_fresh | realign;

  clock_gate u_wrap_base_gate (
    .clk         (clk),
    .enable      (wrap_base_load),
    .test_enable (scan_en),
    .gated_clk   (wrap_base_clk)
  );

  always @(posedge wrap_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_base <= 32'd0;
      wrap_next <= 32'h0000_0100;
    end else begin
      wrap_base <= {1'b0, wraps} << field_width;
      wrap_next <= {1'b0, wraps_plus} << field_width;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept & ~port_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= next_word;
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
