// Control outputs after a minimum-length reset from an unknown start, partition or top (RESET_X_TOP)
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.7;
  localparam real RESET_LENGTH = 4 * RING_PERIOD;
  localparam int RUN_CORE_CYCLES = 500;
  localparam int REPORT_LIMIT = 20;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic released;
  int core_samples;
  int ring_samples;
  int errors;

`ifdef RESET_X_TOP
  wire        singles_valid;
  wire [63:0] singles_data;
  wire        ring_out_data;
  wire        ring_out_frame;
  wire [8:0]  scan_out;

  sdf_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .blk0_valid    (1'b0),
    .blk0_amp      (48'd0),
    .blk0_time     (32'd0),
    .blk1_valid    (1'b0),
    .blk1_amp      (48'd0),
    .blk1_time     (32'd0),
    .blk2_valid    (1'b0),
    .blk2_amp      (48'd0),
    .blk2_time     (32'd0),
    .blk3_valid    (1'b0),
    .blk3_amp      (48'd0),
    .blk3_time     (32'd0),
    .blk4_valid    (1'b0),
    .blk4_amp      (48'd0),
    .blk4_time     (32'd0),
    .blk5_valid    (1'b0),
    .blk5_amp      (48'd0),
    .blk5_time     (32'd0),
    .blk6_valid    (1'b0),
    .blk6_amp      (48'd0),
    .blk6_time     (32'd0),
    .blk7_valid    (1'b0),
    .blk7_amp      (48'd0),
    .blk7_time     (32'd0),
    .singles_valid (singles_valid),
    .singles_data  (singles_data),
    .singles_ready (1'b1),
    .ring_in_data  (1'b0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ring_out_data must be known between frames too. singles_data counts only while singles_valid is high.
  task automatic check_core();
    check("singles_valid", singles_valid);
    if (singles_valid === 1'b1)
      check("singles_data", ^singles_data);
  endtask

  task automatic check_ring();
    check("ring_out_frame", ring_out_frame);
    check("ring_out_data", ring_out_data);
  endtask
`else
  wire [3:0]   lane_out_valid;
  wire [255:0] lane_out_data;
  wire         ring_ret_out_data;
  wire         ring_ret_out_frame;
  wire [8:0]   scan_ret_out;
  wire         core_clk_fwd;
  wire [2:0]   core_clk_slot_fwd;
  wire         ring_clk_fwd;
  wire         core_rst_n_fwd;
  wire         ring_rst_n_fwd;
  wire         test_mode_fwd;
  wire         scan_en_fwd;
  wire [1:0]   part_id_fwd;
  wire [3:0]   credit_fwd;
  wire         ring_fwd_data;
  wire         ring_fwd_frame;
  wire [8:0]   scan_fwd_out;

  sdf_part dut (
    .core_clk           (core_clk),
    .core_clk_slot      ({3{core_clk}}),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .part_id            (2'd2),
    .lane_out_valid     (lane_out_valid),
    .lane_out_data      (lane_out_data),
    .credit_in          (4'd0),
    .ring_in_data       (1'b0),
    .ring_in_frame      (1'b0),
    .ring_ret_out_data  (ring_ret_out_data),
    .ring_ret_out_frame (ring_ret_out_frame),
    .scan_in            (9'd0),
    .scan_ret_out       (scan_ret_out),
    .core_clk_fwd       (core_clk_fwd),
    .core_clk_slot_fwd  (core_clk_slot_fwd),
    .ring_clk_fwd       (ring_clk_fwd),
    .core_rst_n_fwd     (core_rst_n_fwd),
    .ring_rst_n_fwd     (ring_rst_n_fwd),
    .test_mode_fwd      (test_mode_fwd),
    .scan_en_fwd        (scan_en_fwd),
    .part_id_fwd        (part_id_fwd),
    .lane_in_valid      (3'd0),
    .lane_in_data       (192'd0),
    .credit_fwd         (credit_fwd),
    .ring_fwd_data      (ring_fwd_data),
    .ring_fwd_frame     (ring_fwd_frame),
    .ring_ret_in_data   (1'b0),
    .ring_ret_in_frame  (1'b0),
    .scan_fwd_out       (scan_fwd_out),
    .scan_ret_in        (9'd0),
    .blk0_valid         (1'b0),
    .blk0_amp           (48'd0),
    .blk0_time          (32'd0),
    .blk1_valid         (1'b0),
    .blk1_amp           (48'd0),
    .blk1_time          (32'd0)
  );

  // scan_fwd_out carries the last flop of each chain and is left out.
  task automatic check_core();
    for (int slot = 0; slot < 4; slot++) begin
      check($sformatf("lane_out_valid[%0d]", slot), lane_out_valid[slot]);
      if (lane_out_valid[slot] === 1'b1)
        check($sformatf("lane_out_data[%0d]", slot), ^lane_out_data[64 * slot +: 64]);
      check($sformatf("credit_fwd[%0d]", slot), credit_fwd[slot]);
    end
    check("core_clk_fwd", core_clk_fwd);
    for (int slot = 0; slot < 3; slot++)
      check($sformatf("core_clk_slot_fwd[%0d]", slot), core_clk_slot_fwd[slot]);
    check_feedthroughs();
  endtask

  task automatic check_ring();
    check("ring_fwd_frame", ring_fwd_frame);
    check("ring_fwd_data", ring_fwd_data);
    check("ring_ret_out_frame", ring_ret_out_frame);
    check("ring_ret_out_data", ring_ret_out_data);
    check("ring_clk_fwd", ring_clk_fwd);
    check_feedthroughs();
  endtask

  task automatic check_feedthroughs();
    check("core_rst_n_fwd", core_rst_n_fwd);
    check("ring_rst_n_fwd", ring_rst_n_fwd);
    check("test_mode_fwd", test_mode_fwd);
    check("scan_en_fwd", scan_en_fwd);
    check("part_id_fwd", ^part_id_fwd);
    check("scan_ret_out", ^scan_ret_out);
  endtask
`endif

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (errors < REPORT_LIMIT)
        $error("%s is %b at %0.2f ns, after the resets released", name, value, $realtime);
      errors += 1;
    end
  endtask

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // unrelated phase for the ring clock
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(negedge core_clk) begin
    if (released) begin
      check_core();
      core_samples += 1;
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      check_ring();
      ring_samples += 1;
    end
  end

  // Both resets are asserted at time 0, with every register unknown, and held for the minimum length.
  initial begin
    released = 1'b0;
    core_samples = 0;
    ring_samples = 0;
    errors = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    repeat (RUN_CORE_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);

    if (errors == 0)
      $display("RESET X PASS: %0d core and %0d ring cycles after release, no control output unknown", core_samples,
               ring_samples);
    else
      $display("RESET X FAIL: %0d unknown samples in %0d core and %0d ring cycles", errors, core_samples,
               ring_samples);
    $finish;
  end

endmodule
