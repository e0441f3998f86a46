// Partition: two block decoders, their merge, the lane stations and the ring node
module sdf_part #(
  parameter FIFO_DEPTH = 8
) (
  // east edge
  input  wire         core_clk,
  input  wire [2:0]   core_clk_slot,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [1:0]   part_id,
  output wire [3:0]   lane_out_valid,
  output wire [255:0] lane_out_data,
  input  wire [3:0]   credit_in,
  input  wire         ring_in_data,
  input  wire         ring_in_frame,
  output wire         ring_ret_out_data,
  output wire         ring_ret_out_frame,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_ret_out,

  // west edge
  output wire         core_clk_fwd,
  output wire [2:0]   core_clk_slot_fwd,
  output wire         ring_clk_fwd,
  output wire         core_rst_n_fwd,
  output wire         ring_rst_n_fwd,
  output wire         test_mode_fwd,
  output wire         scan_en_fwd,
  output wire [1:0]   part_id_fwd,
  input  wire [2:0]   lane_in_valid,
  input  wire [191:0] lane_in_data,
  output wire [3:0]   credit_fwd,
  output wire         ring_fwd_data,
  output wire         ring_fwd_frame,
  input  wire         ring_ret_in_data,
  input  wire         ring_ret_in_frame,
  output wire [8:0]   scan_fwd_out,
  input  wire [8:0]   scan_ret_in,

  // south edge
  input  wire         blk0_valid,
  input  wire [47:0]  blk0_amp,
  input  wire [31:0]  blk0_time,
  input  wire         blk1_valid,
  input  wire [47:0]  blk1_amp,
  input  wire [31:0]  blk1_time
);

  // feedthroughs, buffered in the layout
  assign core_clk_fwd = core_clk_slot[0];
  assign core_clk_slot_fwd = {1'b0, core_clk_slot[2], core_clk_slot[1]};
  assign ring_clk_fwd = ring_clk;
  assign core_rst_n_fwd = core_rst_n;
  assign ring_rst_n_fwd = ring_rst_n;
  assign test_mode_fwd = test_mode;
  assign scan_en_fwd = scan_en;
  assign part_id_fwd = part_id - 2'd1;

  // The chains are stitched in the layout flow.
  assign scan_fwd_out = 9'd0;
  assign scan_ret_out = scan_ret_in;

  // resets
  wire core_rst_sync_n;
  wire ring_rst_sync_n;
  wire ring_srst_n;
  wire core_rst_ring_n;
  wire core_srst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // ring frame logic, reset at one ring edge
  sync_2ff u_ring_srst (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_srst_n)
  );

  reset_sync u_core_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_ring_n)
  );

  sync_2ff u_core_srst (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_srst_n)
  );

  // SRAM phase, reset with the SRAM controls
  reg phase;

  always @(posedge core_clk) begin
    if (!core_srst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // register ring
  wire [47:0] baseline0;
  wire [47:0] baseline1;
  wire        ram_req0;
  wire        ram_req1;
  wire        ram_table;
  wire        ram_write;
  wire [8:0]  ram_addr;
  wire [63:0] ram_wdata;
  wire        ram_done0;
  wire        ram_done1;
  wire [63:0] ram_rdata0;
  wire [63:0] ram_rdata1;
  wire [1:0]  ovf_drop;
  wire [1:0]  gap_drop;
  wire [1:0]  win_drop;
  wire [1:0]  zero_drop;

  ring_node u_node (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_srst_n     (ring_srst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .core_rst_n      (core_rst_sync_n),
    .srst_n          (core_srst_n),
    .scan_en         (scan_en),
    .part_id         (part_id),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_fwd_data),
    .ring_out_frame  (ring_fwd_frame),
    .baseline0       (baseline0),
    .baseline1       (baseline1),
    .ram_req0        (ram_req0),
    .ram_req1        (ram_req1),
    .ram_table       (ram_table),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_done0       (ram_done0),
    .ram_done1       (ram_done1),
    .ram_rdata0      (ram_rdata0),
    .ram_rdata1      (ram_rdata1),
    .ovf_drop        (ovf_drop),
    .gap_drop        (gap_drop),
    .win_drop        (win_drop),
    .zero_drop       (zero_drop)
  );

  // ring return
  reg ret_data_q;
  reg ret_frame_q;

  always @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      ret_data_q <= 1'b0;
      ret_frame_q <= 1'b0;
    end else begin
      ret_data_q <= ring_ret_in_data;
      ret_frame_q <= ring_ret_in_frame;
    end
  end

  assign ring_ret_out_data = ret_data_q;
  assign ring_ret_out_frame = ret_frame_q;

  // block decoders
  wire        blk0_out_valid;
  wire        blk0_out_ready;
  wire [63:0] blk0_out_word;
  wire        blk1_out_valid;
  wire        blk1_out_ready;
  wire [63:0] blk1_out_word;

  blk_decoder #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_blk0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .srst_n    (core_srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .block_id  ({part_id, 1'b0}),
    .phase     (phase),
    .ev_valid  (blk0_valid),
    .ev_amp    (blk0_amp),
    .ev_time   (blk0_time),
    .baseline  (baseline0),
    .ram_req   (ram_req0),
    .ram_table (ram_table),
    .ram_write (ram_write),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_done  (ram_done0),
    .ram_rdata (ram_rdata0),
    .ovf_drop  (ovf_drop[0]),
    .gap_drop  (gap_drop[0]),
    .win_drop  (win_drop[0]),
    .zero_drop (zero_drop[0]),
    .out_valid (blk0_out_valid),
    .out_ready (blk0_out_ready),
    .out_word  (blk0_out_word)
  );

  blk_decoder #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_blk1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .srst_n    (core_srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .block_id  ({part_id, 1'b1}),
    .phase     (phase),
    .ev_valid  (blk1_valid),
    .ev_amp    (blk1_amp),
    .ev_time   (blk1_time),
    .baseline  (baseline1),
    .ram_req   (ram_req1),
    .ram_table (ram_table),
    .ram_write (ram_write),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_done  (ram_done1),
    .ram_rdata (ram_rdata1),
    .ovf_drop  (ovf_drop[1]),
    .gap_drop  (gap_drop[1]),
    .win_drop  (win_drop[1]),
    .zero_drop (zero_drop[1]),
    .out_valid (blk1_out_valid),
    .out_ready (blk1_out_ready),
    .out_word  (blk1_out_word)
  );

  // merge and own lane
  wire        merge_valid;
  wire        merge_ready;
  wire [63:0] merge_word;

  pair_merge u_merge (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in0_valid (blk0_out_valid),
    .in0_ready (blk0_out_ready),
    .in0_word  (blk0_out_word),
    .in1_valid (blk1_out_valid),
    .in1_ready (blk1_out_ready),
    .in1_word  (blk1_out_word),
    .out_valid (merge_valid),
    .out_ready (merge_ready),
    .out_word  (merge_word)
  );

  lane_source u_source (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid),
    .in_ready   (merge_ready),
    .in_word    (merge_word),
    .lane_valid (lane_out_valid[0]),
    .lane_data  (lane_out_data[63:0]),
    .credit_in  (credit_in[0])
  );

  // forwarded lanes and credits
  lane_station u_station (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid),
    .in_data    (lane_in_data),
    .out_valid  (lane_out_valid[3:1]),
    .out_data   (lane_out_data[255:64]),
    .credit_in  (credit_in[3:1]),
    .credit_out (credit_fwd[2:0])
  );

  assign credit_fwd[3] = 1'b0;

endmodule
