// A ring reset alone against a register write at a partition node, fall swept over the write's frame
`timescale 1ns/1ps

module ring_reset_frame_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 10.0;
  localparam int RESET_CYCLES = 6;
  localparam int RETURN_WAIT = 60;

  // 851 ring cycles are exactly 4000 core cycles, and every trial starts with both resets at a
  // multiple of that, so the core edges around each ring edge repeat and only the fall moves.
  localparam int TRIAL_EDGES = 851;

  // Fall of ring_rst_n after the node's edge for bit 23 of the cut frame. The edge for bit 0 comes
  // 920 ns after it, and the step keeps every fall off the ring edges.
  localparam real FIRST_FALL = 1.25;
  localparam real LAST_FALL = 918.75;
  localparam real FALL_STEP = 2.5;
  localparam int FALL_COUNT = $rtoi((LAST_FALL - FIRST_FALL) / FALL_STEP + 0.5) + 1;

  // First frame after the reset, taken in turn from one trial to the next. A core write sent first
  // loads its own address and data over those of the cut write, so only the other two can show an
  // access left standing.
  localparam int ORDERS = 3;

  localparam bit [2:0] NODE = 3'd2;
  localparam bit [2:0] NO_NODE = 3'd5;
  localparam bit [4:0] REG_ID = 5'h00;
  localparam bit [4:0] REG_STATUS = 5'h01;
  localparam bit [4:0] REG_BASE0_A = 5'h04;
  localparam bit [4:0] REG_BASE0_B = 5'h05;
  localparam bit [31:0] ACK = 32'h0002_0000;

  localparam bit [15:0] BASELINE = 16'h0123;
  localparam bit [15:0] CUT_DATA = 16'h0456;
  localparam bit [15:0] OTHER_DATA = 16'h0789;
  localparam bit [15:0] NO_NODE_DATA = 16'h0ABC;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_data;
  wire ring_out_frame;
  wire west_data;
  wire west_frame;
  wire [3:0] lane_valid;
  wire [255:0] lane_data;

  // The ring turns round at the west edge, so the node's edge for a bit is the edge that drives it here.
  sdf_part u_dut (
    .core_clk           (core_clk),
    .core_clk_slot      (3'd0),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .part_id            (NODE[1:0]),
    .lane_out_valid     (lane_valid),
    .lane_out_data      (lane_data),
    .credit_in          (4'd0),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_ret_out_data  (ring_out_data),
    .ring_ret_out_frame (ring_out_frame),
    .scan_in            (9'd0),
    .scan_ret_out       (),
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
    .ring_fwd_data      (west_data),
    .ring_fwd_frame     (west_frame),
    .ring_ret_in_data   (west_data),
    .ring_ret_in_frame  (west_frame),
    .scan_fwd_out       (),
    .scan_ret_in        (9'd0),
    .blk0_valid         (1'b0),
    .blk0_amp           (48'd0),
    .blk0_time          (32'd0),
    .blk1_valid         (1'b0),
    .blk1_amp           (48'd0),
    .blk1_time          (32'd0)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ring edges and returned frames
  int ring_edge;
  bit [31:0] returned [$];
  bit [31:0] shift;
  int shift_count;

  always @(posedge ring_clk) begin
    ring_edge += 1;
    if (ring_out_frame === 1'b1) begin
      shift = {shift[30:0], ring_out_data};
      shift_count += 1;
      if (shift_count == 32) begin
        returned.push_back(shift);
        shift_count = 0;
      end
    end else
      shift_count = 0;
  end

  task automatic wait_ring(input int edge_number);
    while (ring_edge < edge_number)
      @(negedge ring_clk);
  endtask

  function automatic bit [31:0] frame_of(input bit [2:0] node, input bit [4:0] register, input bit write,
                                         input bit [15:0] data);
    return {node, register, write, 7'd0, data};
  endfunction

  // Drive at falling edges. The edge for a bit is the rising edge after its falling edge.
  event bit23_edge;

  task automatic send_frame(input bit [31:0] frame);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[bit_index];
      if (bit_index == 23) begin
        @(posedge ring_clk);
        -> bit23_edge;
      end
    end
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    end
  endtask

  // One frame, whose return must equal expected in every bit
  task automatic exchange(input bit [31:0] frame, input bit [31:0] expected, input string name,
                          inout string problems);
    returned.delete();
    send_frame(frame);
    for (int cycle = 0; cycle < RETURN_WAIT && returned.size() == 0; cycle++)
      @(negedge ring_clk);
    if (returned.size() == 0)
      problems = {problems, $sformatf("\n  %s: frame %08h returned nothing", name, frame)};
    else if (returned[0] !== expected)
      problems = {problems, $sformatf("\n  %s: frame %08h returned %08h, not %08h", name, frame, returned[0],
                                      expected)};
  endtask

  task automatic write_register(input bit [4:0] register, input bit [15:0] data, input string name,
                                inout string problems);
    exchange(frame_of(NODE, register, 1'b1, data), frame_of(NODE, register, 1'b1, data) | ACK, name, problems);
  endtask

  task automatic check_register(input bit [4:0] register, input bit [15:0] value, input string name,
                                inout string problems);
    exchange(frame_of(NODE, register, 1'b0, 16'h0000), frame_of(NODE, register, 1'b0, value) | ACK, name,
             problems);
  endtask

  // both resets at a trial's first edge
  task automatic reset_both(input int start);
    wait_ring(start);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(start + RESET_CYCLES);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(start + RESET_CYCLES + 6);
  endtask

  // frames after the reset
  task automatic after_reset(input int kind, inout string problems);
    case (kind)
      0: exchange(frame_of(NO_NODE, REG_BASE0_A, 1'b1, NO_NODE_DATA), frame_of(NO_NODE, REG_BASE0_A, 1'b1, NO_NODE_DATA),
                  "write to node 5", problems);
      1: check_register(REG_ID, 16'(NODE), "ID read", problems);
      default: write_register(REG_BASE0_B, OTHER_DATA, "BASE0_B write", problems);
    endcase
  endtask

  // Each trial writes BASE0_A and cuts a second write to it with the ring reset, falling fall_ns after
  // the node's edge for bit 23. Three frames that must not take up the cut write follow, then the read-back.
  task automatic trial(input real fall_ns, input int order, output string problems);
    int release_edge;

    problems = "";
    reset_both((ring_edge / TRIAL_EDGES + 1) * TRIAL_EDGES);

    write_register(REG_BASE0_A, BASELINE, "BASE0_A write", problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      return;
    end

    returned.delete();
    fork
      send_frame(frame_of(NODE, REG_BASE0_A, 1'b1, CUT_DATA));
      begin
        @(bit23_edge);
        #(fall_ns);
        ring_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        release_edge = ring_edge;
      end
    join

    // No part of the cut frame returns, and the next frame starts well after the release.
    wait_ring(release_edge + 8);
    if (returned.size() != 0)
      problems = {problems, $sformatf("\n  cut frame: returned %08h", returned[0])};

    for (int step = 0; step < ORDERS; step++)
      after_reset((order + step) % ORDERS, problems);

    check_register(REG_BASE0_A, BASELINE, "BASE0_A read", problems);
    check_register(REG_BASE0_B, OTHER_DATA, "BASE0_B read", problems);
    check_register(REG_STATUS, 16'h0000, "STATUS read", problems);
  endtask

  initial begin
    int failures;
    int trials;
    real first_failing;
    real last_failing;
    string problems;

    ring_edge = 0;
    shift_count = 0;
    failures = 0;
    trials = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    fork
      begin
        #((FALL_COUNT + 2) * TRIAL_EDGES * RING_PERIOD);
        $display("RING RESET FRAME FAIL: watchdog at %0t", $time);
        $finish;
      end
    join_none

    for (int trial_index = 0; trial_index < FALL_COUNT; trial_index++) begin
      real fall_ns;
      int order;

      fall_ns = FIRST_FALL + trial_index * FALL_STEP;
      order = trial_index % ORDERS;
      trials += 1;
      trial(fall_ns, order, problems);
      if (problems == "")
        continue;
      if (failures == 0)
        first_failing = fall_ns;
      last_failing = fall_ns;
      failures += 1;
      $display("RING RESET FRAME FAIL: fall %.2f ns after the edge for bit 23, %s first%s", fall_ns,
               order == 0 ? "node 5" : order == 1 ? "ID read" : "BASE0_B write", problems);
    end

    if (failures != 0)
      $display("RING RESET FRAME FAIL: %0d of %0d trials, falls from %.2f to %.2f ns", failures, trials,
               first_failing, last_failing);
    else
      $display("RING RESET FRAME PASS: %0d trials, falls %.2f to %.2f ns after the edge for bit 23 in steps of %.2f ns, each frame after the reset first in turn",
               trials, FIRST_FALL, LAST_FALL, FALL_STEP);
    $finish;
  end

endmodule
