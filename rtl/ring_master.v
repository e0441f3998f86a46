// Top-level ring port: input and output registers, node 4 and its registers
module ring_master (
  input  wire       ring_clk,
  input  wire       core_clk,
  input  wire       ring_rst_n,
  input  wire       ring_srst_n,
  input  wire       core_rst_ring_n,
  input  wire       core_rst_n,
  input  wire       srst_n,
  input  wire       scan_en,
  input  wire       ring_in_data,
  input  wire       ring_in_frame,
  output wire       ring_out_data,
  output wire       ring_out_frame,
  output wire       node_data,
  output wire       node_frame,
  input  wire       return_data,
  input  wire       return_frame,
  output wire [4:0] epoch_shift,
  output wire       marker_enable,
  input  wire [7:0] single_sent
);

  localparam [4:0] ADDR_EPOCH = 5'h02;

  // input and return registers
  reg in_open;
  reg in_data_q;
  reg in_frame_q;
  reg out_data_q;
  reg out_frame_q;

  // The host's frames do not stop for a ring reset, so the input register passes nothing until it has
  // seen ring_in_frame low. Otherwise the tail of a frame cut by the reset reaches node 4 with a rising
  // edge of its own and goes round the ring as a runt. The return path needs no such gate, because every
  // node's delay line is cleared by the same reset and stays empty for 8 cycles after it releases.
  // The input register feeds node 4's frame logic, so it takes the reset at the same ring edge. The output
  // register clears at once and stays clear while the reset is asserted.
  always @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      in_open <= 1'b0;
      in_data_q <= 1'b0;
      in_frame_q <= 1'b0;
    end else begin
      in_open <= in_open | ~ring_in_frame;
      in_data_q <= ring_in_data & in_open;
      in_frame_q <= ring_in_frame & in_open;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data_q <= 1'b0;
      out_frame_q <= 1'b0;
    end else begin
      out_data_q <= return_data;
      out_frame_q <= return_frame;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  wire        core_req;
  wire [4:0]  core_addr;
  wire        core_write;
  wire [15:0] core_wdata;
  reg  [15:0] core_rdata;

  ring_port u_port (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_srst_n     (ring_srst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .srst_n          (srst_n),
    .node_id         (3'd4),
    .in_data         (in_data_q),
    .in_frame        (in_frame_q),
    .out_data        (node_data),
    .out_frame       (node_frame),
    .core_req        (core_req),
    .core_addr       (core_addr),
    .core_write      (core_write),
    .core_wdata      (core_wdata),
    .core_ack        (core_req),
    .core_rdata      (core_rdata)
  );

  wire register_write = core_req & core_write;

  // EPOCH
  // The feeder loads its shift and marker state from EPOCH, so EPOCH takes the core reset at the feeder's
  // edge.
  reg [4:0] shift_q;
  reg       marker_q;
  wire      epoch_clk;

  clock_gate u_epoch_gate (
    .clk         (core_clk),
    .enable      ((register_write & (core_addr == ADDR_EPOCH)) | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always @(posedge epoch_clk) begin
    if (!srst_n) begin
      shift_q <= 5'd24;
      marker_q <= 1'b1;
    end else begin
      shift_q <= core_wdata[4:0];
      marker_q <= core_wdata[8];
    end
  end

  assign epoch_shift = shift_q;
  assign marker_enable = marker_q;

  // rate counters, RATE0 at 0x08 up to RATE7 at 0x0F
  wire [127:0] rates;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_rate
      wire       rate_clk;
      reg [15:0] value;
      wire       clear = register_write & (core_addr == 5'h08 + i);

      // a clear wins over a single in the same cycle
      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clear | (single_sent[i] & ~&value)),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
      );

      always @(posedge rate_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          value <= 16'd0;
        else if (clear)
          value <= 16'd0;
        else
          value <= value + 16'd1;
      end

      assign rates[16 * i + 15:16 * i] = value;
    end
  endgenerate

  // read back
  always @(*) begin
    core_rdata = 16'd0;
    if (core_addr[4:3] == 2'b01)
      core_rdata = rates[16 * core_addr[2:0] +: 16];
    else if (core_addr == ADDR_EPOCH)
      core_rdata = {7'd0, marker_q, 3'd0, shift_q};
  end

endmodule
