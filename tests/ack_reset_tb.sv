// Ring accesses to node 4 at each ring edge around the end of a core reset
`timescale 1ns/1ps

module ack_reset_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.7;
  localparam int RESET_CYCLES = 4;
  localparam int RETURN_CYCLES = 46;
  localparam int FRAME_SLOT = 34;

  // Node 4 samples a bit one ring cycle after the port and takes a core access at bit 23, the 9th bit.
  localparam int ACCEPT_CYCLES = 9;

  // Offsets count node 4's ring edges from the release of core_rst_n, which falls between edges 0 and 1.
  // The reset is low over edges -3 to 0. The frame logic's copy of the reset is synchronized twice and
  // asserted from edge -1 through edge 4, so accesses taken at edges -4 to -2 are under way when it
  // asserts and are cut, and edge 5 is the first to accept an access.
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 8;
  localparam int LAST_CUT = -2;
  localparam int FIRST_ACCEPTED = 5;

  localparam bit [2:0] NODE = 3'd4;
  localparam bit [4:0] REG_STATUS = 5'h01;
  localparam bit [4:0] REG_EPOCH = 5'h02;
  localparam bit [15:0] EPOCH_RESET = 16'h0118;
  localparam bit [15:0] EPOCH_WRITTEN = 16'h000A;
  localparam bit [31:0] ACK = 32'h0002_0000;
  localparam bit [31:0] REFUSED = 32'h0001_0000;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic ring_in_data;
  logic ring_in_frame;
  wire singles_valid;
  wire [63:0] singles_data;
  wire ring_out_data;
  wire ring_out_frame;
  wire [8:0] scan_out;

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
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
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

  // ring edges and returned frames, each with the edge of its first bit
  int ring_edge;
  bit [31:0] returned [$];
  int returned_start [$];
  bit [31:0] shift;
  int shift_count;
  int start_edge;
  int broken_frames;

  always @(posedge ring_clk) begin
    ring_edge += 1;
    if ($isunknown(ring_out_frame) || (ring_out_frame === 1'b1 && $isunknown(ring_out_data)))
      broken_frames += 1;
    else if (ring_out_frame === 1'b1) begin
      if (shift_count == 0)
        start_edge = ring_edge;
      shift = {shift[30:0], ring_out_data};
      shift_count += 1;
      if (shift_count == 32) begin
        returned.push_back(shift);
        returned_start.push_back(start_edge);
        shift_count = 0;
      end
    end else begin
      if (shift_count != 0)
        broken_frames += 1;
      shift_count = 0;
    end
  end

  // Node 4's crossing, inside the ring port. Out of reset, an acknowledge that ends an access must
  // carry the toggle value of the request it answers. We watch this here because a read ended early
  // still returns fresh data in a zero-delay run, where the core side answers within one ring cycle.
  int stray_acks;

  always @(posedge ring_clk)
    if (dut.u_ring.u_port.ring_srst_n === 1'b1 && dut.u_ring.u_port.core_rst_ring_n === 1'b1
        && dut.u_ring.u_port.access === 1'b1
        && dut.u_ring.u_port.ack_sync !== dut.u_ring.u_port.ack_seen
        && dut.u_ring.u_port.ack_sync !== dut.u_ring.u_port.req_toggle)
      stray_acks += 1;

  // Drive at falling edges, so that the edge numbered start samples bit 31.
  task automatic wait_ring(input int edge_number);
    while (ring_edge < edge_number)
      @(negedge ring_clk);
  endtask

  task automatic send_frame(input int start, input bit [31:0] frame);
    if (ring_edge >= start - 1)
      $fatal(1, "ACK RESET FAIL: frame start %0d has passed (now %0d)", start, ring_edge);
    wait_ring(start - 1);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[bit_index];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  // A reset of the minimum length whose release falls just before the edge numbered release.
  task automatic core_reset(input int release_edge);
    wait_ring(release_edge - RESET_CYCLES - 1);
    core_rst_n = 1'b0;
    wait_ring(release_edge - 1);
    core_rst_n = 1'b1;
  endtask

  function automatic bit [31:0] frame_of(input bit [4:0] register, input bit write, input bit [15:0] data);
    return {NODE, register, write, 7'd0, data};
  endfunction

  // Checks the frame sent at start against its expected return and adds a line to problems on a mismatch.
  function automatic void check_return(input string name, input int start, input bit [31:0] expected,
                                       inout string problems);
    foreach (returned_start[index])
      if (returned_start[index] == start + RETURN_CYCLES) begin
        if (returned[index] != expected)
          problems = {problems, $sformatf("\n  %s returned %08h, expected %08h", name, returned[index], expected)};
        return;
      end
    problems = {problems, $sformatf("\n  %s sent at edge %0d did not return at edge %0d", name, start,
                                    start + RETURN_CYCLES)};
  endfunction

  // Clears LOST and reads EPOCH once, so that both toggles of node 4 stand at 1.
  task automatic prime(inout string problems);
    int start;

    returned.delete();
    returned_start.delete();
    core_reset(ring_edge + RESET_CYCLES + 2);
    start = ring_edge + 6;
    send_frame(start, frame_of(REG_STATUS, 1'b1, 16'h0001));
    send_frame(start + FRAME_SLOT, frame_of(REG_EPOCH, 1'b0, 16'h0000));
    wait_ring(start + FRAME_SLOT + RETURN_CYCLES + 32);
    check_return("LOST clear", start, frame_of(REG_STATUS, 1'b1, 16'h0001) | ACK, problems);
    check_return("priming read", start + FRAME_SLOT, frame_of(REG_EPOCH, 1'b0, EPOCH_RESET) | ACK, problems);
    if (returned.size() != 2)
      problems = {problems, $sformatf("\n  %0d frames returned for 2 sent while priming", returned.size())};

    // The precondition is checked inside the ring port, because the ports cannot show it.
    if (dut.u_ring.u_port.req_toggle !== 1'b1 || dut.u_ring.u_port.ack_toggle !== 1'b1
        || dut.u_ring.u_port.ack_sync !== 1'b1)
      problems = {problems, "\n  toggles not at 1 before the reset"};
  endtask

  // One trial: a core reset released just before edge release, and the access taken at edge
  // release + offset - 1, a read of EPOCH or a write of EPOCH followed by a read-back. STATUS is read last.
  task automatic trial(input int offset, input bit write_trial, output string problems);
    int release_edge;
    int start;
    bit cut;
    bit accepted;
    bit [15:0] epoch;
    bit [31:0] expected;

    problems = "";
    stray_acks = 0;
    prime(problems);
    returned.delete();
    returned_start.delete();

    release_edge = ring_edge + 20;
    start = release_edge + offset - 1 - ACCEPT_CYCLES;
    cut = offset <= LAST_CUT;
    accepted = offset >= FIRST_ACCEPTED;

    fork
      core_reset(release_edge);
      begin
        if (write_trial) begin
          send_frame(start, frame_of(REG_EPOCH, 1'b1, EPOCH_WRITTEN));
          send_frame(start + FRAME_SLOT, frame_of(REG_EPOCH, 1'b0, 16'h0000));
        end else
          send_frame(start, frame_of(REG_EPOCH, 1'b0, 16'h0000));
        send_frame(start + 2 * FRAME_SLOT, frame_of(REG_STATUS, 1'b0, 16'h0000));
      end
    join
    wait_ring(start + 2 * FRAME_SLOT + RETURN_CYCLES + 32);

    // A refused or cut read returns zero with REFUSED set. A refused write echoes its data with
    // REFUSED set, and a cut one without. Either kind sets LOST.
    if (write_trial) begin
      expected = frame_of(REG_EPOCH, 1'b1, EPOCH_WRITTEN) | ACK;
      if (!accepted && !cut)
        expected |= REFUSED;
      check_return("write", start, expected, problems);
      epoch = accepted ? EPOCH_WRITTEN : EPOCH_RESET;
      check_return("read-back", start + FRAME_SLOT, frame_of(REG_EPOCH, 1'b0, epoch) | ACK, problems);
    end else begin
      expected = accepted ? frame_of(REG_EPOCH, 1'b0, EPOCH_RESET) | ACK
                          : frame_of(REG_EPOCH, 1'b0, 16'h0000) | ACK | REFUSED;
      check_return("read", start, expected, problems);
    end
    check_return("STATUS read", start + 2 * FRAME_SLOT, frame_of(REG_STATUS, 1'b0, {15'd0, !accepted}) | ACK,
                 problems);
    if (returned.size() != 2 + write_trial)
      problems = {problems, $sformatf("\n  %0d frames returned for %0d sent", returned.size(), 2 + write_trial)};
    if (stray_acks != 0)
      problems = {problems, $sformatf("\n  node 4 ended an access on an acknowledge of no request (%0d times)", stray_acks)};
  endtask

  initial begin
    int failures;
    int trials;
    string failed_offsets;
    string problems;

    ring_edge = 0;
    stray_acks = 0;
    shift_count = 0;
    broken_frames = 0;
    failures = 0;
    trials = 0;
    failed_offsets = "";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    fork
      begin
        #1ms;
        $display("ACK RESET FAIL: watchdog at %0t", $time);
        $finish;
      end
    join_none

    wait_ring(RESET_CYCLES + 1);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(ring_edge + 6);

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        trials += 1;
        trial(offset, kind == 1, problems);
        if (problems == "")
          continue;
        failures += 1;
        failed_offsets = $sformatf("%s %0d%s", failed_offsets, offset, kind ? "w" : "r");
        $display("ACK RESET FAIL: offset %0d, %s%s", offset, kind ? "write and read-back" : "read", problems);
      end
    end

    if (broken_frames != 0)
      $display("ACK RESET FAIL: %0d returned frames cut short or unknown", broken_frames);
    else if (failures != 0)
      $display("ACK RESET FAIL: %0d of %0d trials, offsets%s (r read, w write)", failures, trials, failed_offsets);
    else
      $display("ACK RESET PASS: %0d trials, offsets %0d to %0d for a read and a write, first accepted at %0d",
               trials, FIRST_OFFSET, LAST_OFFSET, FIRST_ACCEPTED);
    $finish;
  end

endmodule
