// Kernite-SDF top level
module sdf_top (
  input  wire        core_clk,
  input  wire        ring_clk,
  input  wire        core_rst_n,
  input  wire        ring_rst_n,
  input  wire        blk0_valid,
  input  wire [47:0] blk0_amp,
  input  wire [31:0] blk0_time,
  input  wire        blk1_valid,
  input  wire [47:0] blk1_amp,
  input  wire [31:0] blk1_time,
  input  wire        blk2_valid,
  input  wire [47:0] blk2_amp,
  input  wire [31:0] blk2_time,
  input  wire        blk3_valid,
  input  wire [47:0] blk3_amp,
  input  wire [31:0] blk3_time,
  input  wire        blk4_valid,
  input  wire [47:0] blk4_amp,
  input  wire [31:0] blk4_time,
  input  wire        blk5_valid,
  input  wire [47:0] blk5_amp,
  input  wire [31:0] blk5_time,
  input  wire        blk6_valid,
  input  wire [47:0] blk6_amp,
  input  wire [31:0] blk6_time,
  input  wire        blk7_valid,
  input  wire [47:0] blk7_amp,
  input  wire [31:0] blk7_time,
  output wire        singles_valid,
  output wire [63:0] singles_data,
  input  wire        singles_ready,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // reset synchronizers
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

  // ring logic behind the output register, reset at one ring edge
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

  // lanes, merge, feeder and EPOCH, reset at one core edge
  sync_2ff u_core_srst (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_srst_n)
  );

  // abutment nets, named after the partition on whose east edge they lie
  wire        p0_core_clk;
  wire [2:0]  p0_core_clk_slot;
  wire        p0_ring_clk;
  wire        p0_core_rst_n;
  wire        p0_ring_rst_n;
  wire        p0_test_mode;
  wire        p0_scan_en;
  wire [1:0]  p0_part_id;
  wire [3:0]  p0_credit;
  wire        p0_ring_data;
  wire        p0_ring_frame;
  wire [8:0]  p0_scan;

  wire        p1_core_clk;
  wire [2:0]  p1_core_clk_slot;
  wire        p1_ring_clk;
  wire        p1_core_rst_n;
  wire        p1_ring_rst_n;
  wire        p1_test_mode;
  wire        p1_scan_en;
  wire [1:0]  p1_part_id;
  wire [3:0]  p1_credit;
  wire        p1_ring_data;
  wire        p1_ring_frame;
  wire [8:0]  p1_scan;

  wire        p2_core_clk;
  wire [2:0]  p2_core_clk_slot;
  wire        p2_ring_clk;
  wire        p2_core_rst_n;
  wire        p2_ring_rst_n;
  wire        p2_test_mode;
  wire        p2_scan_en;
  wire [1:0]  p2_part_id;
  wire [3:0]  p2_credit;
  wire        p2_ring_data;
  wire        p2_ring_frame;
  wire [8:0]  p2_scan;

  wire [3:0]   p0_lane_valid;
  wire [255:0] p0_lane_data;
  wire         p0_ring_ret_data;
  wire         p0_ring_ret_frame;
  wire [8:0]   p0_scan_ret;

  wire [3:0]   p1_lane_valid;
  wire [255:0] p1_lane_data;
  wire         p1_ring_ret_data;
  wire         p1_ring_ret_frame;
  wire [8:0]   p1_scan_ret;

  wire [3:0]   p2_lane_valid;
  wire [255:0] p2_lane_data;
  wire         p2_ring_ret_data;
  wire         p2_ring_ret_frame;
  wire [8:0]   p2_scan_ret;

  wire [3:0]   p3_lane_valid;
  wire [255:0] p3_lane_data;
  wire         p3_ring_ret_data;
  wire         p3_ring_ret_frame;
  wire [8:0]   p3_scan_ret;

  wire [3:0]  p3_credit;
  wire        node_data;
  wire        node_frame;

  // west turnaround
  wire        west_ring_data;
  wire        west_ring_frame;
  wire [8:0]  west_scan;

  // partitions, west to east
  sdf_part u_part0 (
    .core_clk           (p0_core_clk),
    .core_clk_slot      (p0_core_clk_slot),
    .ring_clk           (p0_ring_clk),
    .core_rst_n         (p0_core_rst_n),
    .ring_rst_n         (p0_ring_rst_n),
    .test_mode          (p0_test_mode),
    .scan_en            (p0_scan_en),
    .part_id            (p0_part_id),
    .credit_in          (p0_credit),
    .ring_in_data       (p0_ring_data),
    .ring_in_frame      (p0_ring_frame),
    .scan_in            (p0_scan),
    .lane_out_valid     (p0_lane_valid),
    .lane_out_data      (p0_lane_data),
    .ring_ret_out_data  (p0_ring_ret_data),
    .ring_ret_out_frame (p0_ring_ret_frame),
    .scan_ret_out       (p0_scan_ret),
    .core_clk_fwd       (),
    .core_clk_slot_fwd  (),
    .ring_clk_fwd       (),
    .core_rst_n_fwd     (),
    .ring_rst_n_fwd     (),
    .test_mode_fwd      (),
    .scan_en_fwd        (),
    .part_id_fwd        (),
    .credit_fwd         (),
    .ring_fwd_data      (west_ring_data),
    .ring_fwd_frame     (west_ring_frame),
    .scan_fwd_out       (west_scan),
    .lane_in_valid      (3'd0),
    .lane_in_data       (192'd0),
    .ring_ret_in_data   (west_ring_data),
    .ring_ret_in_frame  (west_ring_frame),
    .scan_ret_in        (west_scan),
    .blk0_valid         (blk0_valid),
    .blk0_amp           (blk0_amp),
    .blk0_time          (blk0_time),
    .blk1_valid         (blk1_valid),
    .blk1_amp           (blk1_amp),
    .blk1_time          (blk1_time)
  );

  sdf_part u_part1 (
    .core_clk           (p1_core_clk),
    .core_clk_slot      (p1_core_clk_slot),
    .ring_clk           (p1_ring_clk),
    .core_rst_n         (p1_core_rst_n),
    .ring_rst_n         (p1_ring_rst_n),
    .test_mode          (p1_test_mode),
    .scan_en            (p1_scan_en),
    .part_id            (p1_part_id),
    .credit_in          (p1_credit),
    .ring_in_data       (p1_ring_data),
    .ring_in_frame      (p1_ring_frame),
    .scan_in            (p1_scan),
    .lane_out_valid     (p1_lane_valid),
    .lane_out_data      (p1_lane_data),
    .ring_ret_out_data  (p1_ring_ret_data),
    .ring_ret_out_frame (p1_ring_ret_frame),
    .scan_ret_out       (p1_scan_ret),
    .core_clk_fwd       (p0_core_clk),
    .core_clk_slot_fwd  (p0_core_clk_slot),
    .ring_clk_fwd       (p0_ring_clk),
    .core_rst_n_fwd     (p0_core_rst_n),
    .ring_rst_n_fwd     (p0_ring_rst_n),
    .test_mode_fwd      (p0_test_mode),
    .scan_en_fwd        (p0_scan_en),
    .part_id_fwd        (p0_part_id),
    .credit_fwd         (p0_credit),
    .ring_fwd_data      (p0_ring_data),
    .ring_fwd_frame     (p0_ring_frame),
    .scan_fwd_out       (p0_scan),
    .lane_in_valid      (p0_lane_valid[2:0]),
    .lane_in_data       (p0_lane_data[191:0]),
    .ring_ret_in_data   (p0_ring_ret_data),
    .ring_ret_in_frame  (p0_ring_ret_frame),
    .scan_ret_in        (p0_scan_ret),
    .blk0_valid         (blk2_valid),
    .blk0_amp           (blk2_amp),
    .blk0_time          (blk2_time),
    .blk1_valid         (blk3_valid),
    .blk1_amp           (blk3_amp),
    .blk1_time          (blk3_time)
  );

  sdf_part u_part2 (
    .core_clk           (p2_core_clk),
    .core_clk_slot      (p2_core_clk_slot),
    .ring_clk           (p2_ring_clk),
    .core_rst_n         (p2_core_rst_n),
    .ring_rst_n         (p2_ring_rst_n),
    .test_mode          (p2_test_mode),
    .scan_en            (p2_scan_en),
    .part_id            (p2_part_id),
    .credit_in          (p2_credit),
    .ring_in_data       (p2_ring_data),
    .ring_in_frame      (p2_ring_frame),
    .scan_in            (p2_scan),
    .lane_out_valid     (p2_lane_valid),
    .lane_out_data      (p2_lane_data),
    .ring_ret_out_data  (p2_ring_ret_data),
    .ring_ret_out_frame (p2_ring_ret_frame),
    .scan_ret_out       (p2_scan_ret),
    .core_clk_fwd       (p1_core_clk),
    .core_clk_slot_fwd  (p1_core_clk_slot),
    .ring_clk_fwd       (p1_ring_clk),
    .core_rst_n_fwd     (p1_core_rst_n),
    .ring_rst_n_fwd     (p1_ring_rst_n),
    .test_mode_fwd      (p1_test_mode),
    .scan_en_fwd        (p1_scan_en),
    .part_id_fwd        (p1_part_id),
    .credit_fwd         (p1_credit),
    .ring_fwd_data      (p1_ring_data),
    .ring_fwd_frame     (p1_ring_frame),
    .scan_fwd_out       (p1_scan),
    .lane_in_valid      (p1_lane_valid[2:0]),
    .lane_in_data       (p1_lane_data[191:0]),
    .ring_ret_in_data   (p1_ring_ret_data),
    .ring_ret_in_frame  (p1_ring_ret_frame),
    .scan_ret_in        (p1_scan_ret),
    .blk0_valid         (blk4_valid),
    .blk0_amp           (blk4_amp),
    .blk0_time          (blk4_time),
    .blk1_valid         (blk5_valid),
    .blk1_amp           (blk5_amp),
    .blk1_time          (blk5_time)
  );

  // The layout flow inserts the feedthrough delays that balance the clock
  // slots and stitches the scan chains, so here every slot is core_clk and
  // scan_in goes straight to u_part3.
  sdf_part u_part3 (
    .core_clk           (core_clk),
    .core_clk_slot      ({core_clk, core_clk, core_clk}),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .part_id            (2'd3),
    .credit_in          (p3_credit),
    .ring_in_data       (node_data),
    .ring_in_frame      (node_frame),
    .scan_in            (scan_in),
    .lane_out_valid     (p3_lane_valid),
    .lane_out_data      (p3_lane_data),
    .ring_ret_out_data  (p3_ring_ret_data),
    .ring_ret_out_frame (p3_ring_ret_frame),
    .scan_ret_out       (p3_scan_ret),
    .core_clk_fwd       (p2_core_clk),
    .core_clk_slot_fwd  (p2_core_clk_slot),
    .ring_clk_fwd       (p2_ring_clk),
    .core_rst_n_fwd     (p2_core_rst_n),
    .ring_rst_n_fwd     (p2_ring_rst_n),
    .test_mode_fwd      (p2_test_mode),
    .scan_en_fwd        (p2_scan_en),
    .part_id_fwd        (p2_part_id),
    .credit_fwd         (p2_credit),
    .ring_fwd_data      (p2_ring_data),
    .ring_fwd_frame     (p2_ring_frame),
    .scan_fwd_out       (p2_scan),
    .lane_in_valid      (p2_lane_valid[2:0]),
    .lane_in_data       (p2_lane_data[191:0]),
    .ring_ret_in_data   (p2_ring_ret_data),
    .ring_ret_in_frame  (p2_ring_ret_frame),
    .scan_ret_in        (p2_scan_ret),
    .blk0_valid         (blk6_valid),
    .blk0_amp           (blk6_amp),
    .blk0_time          (blk6_time),
    .blk1_valid         (blk7_valid),
    .blk1_amp           (blk7_amp),
    .blk1_time          (blk7_time)
  );

  assign scan_out = p3_scan_ret;

  // lane buffers, lane i on u_part3's east slot 3 - i
  wire [3:0]   buffer_valid;
  wire [255:0] buffer_data;
  wire [3:0]   buffer_ready;

  lane_buffer u_lane0 (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .in_valid  (p3_lane_valid[3]),
    .in_data   (p3_lane_data[255:192]),
    .out_valid (buffer_valid[0]),
    .out_data  (buffer_data[63:0]),
    .out_ready (buffer_ready[0]),
    .credit    (p3_credit[3])
  );

  lane_buffer u_lane1 (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .in_valid  (p3_lane_valid[2]),
    .in_data   (p3_lane_data[191:128]),
    .out_valid (buffer_valid[1]),
    .out_data  (buffer_data[127:64]),
    .out_ready (buffer_ready[1]),
    .credit    (p3_credit[2])
  );

  lane_buffer u_lane2 (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .in_valid  (p3_lane_valid[1]),
    .in_data   (p3_lane_data[127:64]),
    .out_valid (buffer_valid[2]),
    .out_data  (buffer_data[191:128]),
    .out_ready (buffer_ready[2]),
    .credit    (p3_credit[1])
  );

  lane_buffer u_lane3 (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .scan_en   (scan_en),
    .in_valid  (p3_lane_valid[0]),
    .in_data   (p3_lane_data[63:0]),
    .out_valid (buffer_valid[3]),
    .out_data  (buffer_data[255:192]),
    .out_ready (buffer_ready[3]),
    .credit    (p3_credit[0])
  );

  // merge and feeder
  wire        merged_valid;
  wire [63:0] merged_data;
  wire        merged_ready;
  wire [4:0]  epoch_shift;
  wire        marker_enable;
  wire [7:0]  single_sent;

  lane_merge u_merge (
    .clk        (core_clk),
    .srst_n     (core_srst_n),
    .scan_en    (scan_en),
    .lane_valid (buffer_valid),
    .lane_data  (buffer_data),
    .lane_ready (buffer_ready),
    .out_valid  (merged_valid),
    .out_data   (merged_data),
    .out_ready  (merged_ready)
  );

  coinc_feeder u_feeder (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .scan_en       (scan_en),
    .epoch_shift   (epoch_shift),
    .marker_enable (marker_enable),
    .in_valid      (merged_valid),
    .in_data       (merged_data),
    .in_ready      (merged_ready),
    .singles_valid (singles_valid),
    .singles_data  (singles_data),
    .singles_ready (singles_ready),
    .single_sent   (single_sent)
  );

  // ring port and node 4
  ring_master u_ring (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_srst_n     (ring_srst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .core_rst_n      (core_rst_sync_n),
    .srst_n          (core_srst_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .node_data       (node_data),
    .node_frame      (node_frame),
    .return_data     (p3_ring_ret_data),
    .return_frame    (p3_ring_ret_frame),
    .epoch_shift     (epoch_shift),
    .marker_enable   (marker_enable),
    .single_sent     (single_sent)
  );

endmodule
