// Coincidence feeder between the lane merge and the singles port.
// Each single spends one cycle in a check register, where its epoch tag is filled in and its epoch field is
// compared with the marked one, and then enters a two-word output buffer that drives the port. A newer field
// updates the marker word register at the same edge at which its single enters the buffer, so a due marker
// can take the very next cycle in which the check register is empty. After a change of S the first single
// compared counts as newer, and while markers are enabled it waits until the marker of its epoch has left.
// Every register takes the core reset at one edge from srst_n, so the port never loads a word from state
// that a reset has cleared only in part.
module coinc_feeder (
  input  wire        clk,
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

  always @(posedge clk) begin
    if (!srst_n)
      realign <= 1'b0;
    else
      realign <= shift_load;
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk) begin
    if (!srst_n) begin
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

  // rebase after a change of S
  reg        rebase_armed;
  reg        marker_owed;
  reg  [1:0] marked_top;
  wire [1:0] check_top;

  // Singles arrive out of time order by up to the crystal offsets. One from before the timestamp wrap,
  // while the last marked single lies after it, cannot be rebased on, since the wrap count already holds
  // that wrap. It leaves unheld, and the rebase waits for the next single. After a core reset the marked
  // quarter reads 01, so the first rebase neither counts a wrap nor refuses a single.
  wire before_wrap = (marked_top == 2'b00) & (check_top == 2'b11);
  wire rebase_ready = rebase_armed & ~before_wrap;

  // While markers are enabled, the rebase single and the first single after an owed marker wait until
  // that marker has left.
  wire hold = marker_enable & (rebase_ready | marker_owed);
  wire check_ready = check_valid & ~hold;

  // A single waits in the check register for the cycle after a change of S, while the marked field is
  // shifted anew, so that no shifter sits in front of the compare.
  wire room = ~skid_valid;
  wire check_free = room & ~realign & ~hold;
  wire check_load = in_valid & in_ready;

  assign in_ready = ~check_valid | check_free;

  always @(posedge clk) begin
    if (!srst_n)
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

  // The timestamp's top quarter, taken from the aligned field, where the mask keeps both bits for S up to 30
  assign check_top = check_aligned[27:26];
  wire [28:0] difference = {1'b0, check_aligned} - {1'b0, marked_aligned};
  wire        newer = (difference[27:0] != 28'd0) & ~difference[27];
  // At a rebase the kept field says nothing, so a wrap is read from the top two timestamp bits: the
  // marked quarter lies at least two above the rebase single's. That is exact for singles up to 2^31
  // ticks after the marked one and up to 2^30 before it.
  wire        rebase_wrap = {1'b0, marked_top} >= {1'b0, check_top} + 3'd2;
  wire        wrapped = rebase_armed ? rebase_wrap : difference[28];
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
  wire        send_marker = ~check_ready & marker_due & marker_enable;
  wire        next_valid = (check_ready & ~realign) | send_marker;
  wire [63:0] next_word = check_ready ? single_word : marker_word;

  wire accept = next_valid & room;
  wire single_leaves = accept & check_ready;
  wire marker_sent = accept & ~check_ready;
  // wrap_fresh is low whenever a rebase is armed outside the realign cycle, so the wrap base's load
  // condition (realign | wrap_fresh) stands in for realign here, as the ECO's netlist has it.
  wire rebase_take = rebase_ready & check_valid & ~(realign | wrap_fresh) & (marker_enable | room);
  wire update = (single_leaves & newer & ~rebase_armed) | rebase_take;
  wire port_free = srst_n & (~singles_valid | singles_ready);

  wire aligned_load = update | realign;
  wire wraps_load = update & wrapped;

  // marker due and wrap flag
  always @(posedge clk) begin
    if (!srst_n) begin
      wrap_fresh <= 1'b0;
      marker_due <= 1'b0;
    end else begin
      if (update)
        marker_due <= 1'b1;
      else if (marker_sent)
        marker_due <= 1'b0;

      wrap_fresh <= wraps_load;
    end
  end

  // rebase armed and marker owed
  always @(posedge clk) begin
    if (!srst_n) begin
      rebase_armed <= 1'b0;
      marker_owed <= 1'b0;
    end else begin
      if (shift_load)
        rebase_armed <= 1'b1;
      else if (rebase_take)
        rebase_armed <= 1'b0;

      if (rebase_take)
        marker_owed <= 1'b1;
      else if (marker_sent)
        marker_owed <= 1'b0;
    end
  end

  // marker word and marked field
  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (update | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always @(posedge marker_clk) begin
    if (!srst_n) begin
      marked_field <= 32'd0;
      marker_tag <= 6'd0;
      marker_epoch <= 32'd0;
      marked_top <= 2'b01;
    end else begin
      marked_field <= check_field;
      marker_tag <= check_field[5:0];
      marker_epoch <= check_epoch;
      marked_top <= check_top;
    end
  end

  // aligned marked field
  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_load | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always @(posedge aligned_clk) begin
    if (!srst_n)
      marked_aligned <= 28'd0;
    else if (update)
      marked_aligned <= check_aligned;
    else
      marked_aligned <= marked_shifted[31:4];
  end

  // wrap count
  clock_gate u_wraps_gate (
    .clk         (clk),
    .enable      (wraps_load | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (wraps_clk)
  );

  always @(posedge wraps_clk) begin
    if (!srst_n)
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
    .enable      (wrap_base_load | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (wrap_base_clk)
  );

  always @(posedge wrap_base_clk) begin
    if (!srst_n) begin
      wrap_base <= 32'd0;
      wrap_next <= 32'h0000_0100;
    end else begin
      wrap_base <= {1'b0, wraps} << field_width;
      wrap_next <= {1'b0, wraps_plus} << field_width;
    end
  end

  always @(posedge clk) begin
    if (!srst_n) begin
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

  // port registers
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

  always @(posedge clk) begin
    if (!srst_n) begin
      single_sent <= 8'd0;
    end else begin
      single_sent <= {8{delivered}} & (8'd1 << singles_data[62:60]);
    end
  end

endmodule
