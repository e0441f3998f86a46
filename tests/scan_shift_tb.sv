// Scan shift through every chain of a partition netlist, or of the top with SCAN_TOP defined
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MARGIN = 64;
  localparam real PERIOD = 40.0;

  logic core_clk;
  logic ring_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int errors;

`ifdef SCAN_TOP
  sdf_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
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
    .singles_valid (),
    .singles_data  (),
    .singles_ready (1'b0),
    .ring_in_data  (1'b0),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic [CHAINS-1:0] scan_ret_in;
  wire  [CHAINS-1:0] scan_ret_out;

  sdf_part dut (
    .core_clk           (core_clk),
    .core_clk_slot      ({3{core_clk}}),
    .ring_clk           (ring_clk),
    .core_rst_n         (1'b1),
    .ring_rst_n         (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .part_id            (2'd3),
    .lane_out_valid     (),
    .lane_out_data      (),
    .credit_in          (4'd0),
    .ring_in_data       (1'b0),
    .ring_in_frame      (1'b0),
    .ring_ret_out_data  (),
    .ring_ret_out_frame (),
    .scan_in            (scan_in),
    .scan_ret_out       (scan_ret_out),
    .core_clk_fwd       (),
    .core_clk_slot_fwd  (),
    .ring_clk_fwd       (),
    .core_rst_n_fwd     (),
    .ring_rst_n_fwd     (),
    .test_mode_fwd      (),
    .scan_en_fwd        (),
    .part_id_fwd        (),
    .lane_in_valid      (3'd0),
    .lane_in_data       (192'd0),
    .credit_fwd         (),
    .ring_fwd_data      (),
    .ring_fwd_frame     (),
    .ring_ret_in_data   (1'b0),
    .ring_ret_in_frame  (1'b0),
    .scan_fwd_out       (scan_out),
    .scan_ret_in        (scan_ret_in),
    .blk0_valid         (1'b0),
    .blk0_amp           (48'd0),
    .blk0_time          (32'd0),
    .blk1_valid         (1'b0),
    .blk1_amp           (48'd0),
    .blk1_time          (32'd0)
  );
`endif

  // The ring clock runs a quarter period behind, since the two clocks are unrelated in the chip.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  task automatic next_cycle(input int chain);
    if (chain == RING_CHAIN)
      @(negedge ring_clk);
    else
      @(negedge core_clk);
  endtask

  // 16-bit maximal LFSR, seeded per chain so that two swapped chains are told apart
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Each chain is flushed with zeros, then takes a marker bit and a pseudo-random pattern longer than
  // itself, then zeros again. The marker gives the length, and every later bit must come out unchanged.
  task automatic run_chain(input int chain);
    int flush;
    int pattern;
    int total;
    int start;
    int measured;
    int mismatches;
    int first_mismatch;
    logic stimulus [];
    logic response [];
    logic [15:0] state;

    flush = length[chain] + MARGIN;
    pattern = length[chain] + 2 * MARGIN;
    total = flush + pattern + length[chain] + MARGIN;
    stimulus = new[total];
    response = new[total];
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i < total; i++) begin
      if (i < flush || i >= flush + pattern) begin
        stimulus[i] = 1'b0;
      end else if (i == flush) begin
        stimulus[i] = 1'b1;
      end else begin
        state = lfsr_step(state);
        stimulus[i] = state[0];
      end
    end

    // drive at the falling edge, sample just after it
    for (int i = 0; i < total; i++) begin
      next_cycle(chain);
      scan_in[chain] = stimulus[i];
      #1;
      response[i] = scan_out[chain];
    end

    start = -1;
    for (int i = flush; i < total; i++) begin
      if (response[i] !== 1'b0) begin
        start = i;
        break;
      end
    end
    if (start < 0) begin
      $error("chain %0d: the marker never came out after %0d cycles", chain, total - flush);
      errors += 1;
      return;
    end
    if (response[start] !== 1'b1) begin
      $error("chain %0d: scan_out is %b, not 0, %0d cycles after %0d cycles of zeros", chain,
             response[start], start - flush, flush);
      errors += 1;
      return;
    end
    measured = start - flush;

    mismatches = 0;
    first_mismatch = -1;
    for (int i = flush; i + measured < total; i++) begin
      if (response[i + measured] !== stimulus[i]) begin
        if (first_mismatch < 0)
          first_mismatch = i - flush;
        mismatches += 1;
      end
    end

    $display("chain %0d: %0d cycles, flow reports %0d flops, %0d of %0d pattern bits wrong", chain, measured,
             length[chain], mismatches, total - flush - measured);
    if (mismatches != 0) begin
      $error("chain %0d: %0d bits differ, the first at pattern bit %0d", chain, mismatches, first_mismatch);
      errors += 1;
    end
    if (measured != length[chain]) begin
      $error("chain %0d: %0d cycles from scan_in to scan_out, but the flow reports %0d flops", chain, measured,
             length[chain]);
      errors += 1;
    end
  endtask

`ifndef SCAN_TOP
  // The return path is a plain feedthrough, so it is checked with random values and no clock.
  task automatic check_return();
    for (int i = 0; i < 256; i++) begin
      scan_ret_in = CHAINS'($urandom);
      #1;
      if (scan_ret_out !== scan_ret_in) begin
        $error("scan_ret_out is %b for scan_ret_in %b", scan_ret_out, scan_ret_in);
        errors += 1;
        break;
      end
    end
    if (errors == 0)
      $display("return feedthrough: 256 values passed");
  endtask
`endif

  initial begin
    errors = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $error("chain %0d: no length from the flow's stitch report (+length%0d)", chain, chain);
        errors += 1;
      end
    end

`ifndef SCAN_TOP
    check_return();
`endif

    if (errors == 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        fork
          automatic int k = chain;
          run_chain(k);
        join_none
      end
      wait fork;
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
