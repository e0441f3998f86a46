// A ring reset alone against an accepted SRAM_CMD write at a partition node, fall swept across the command
`timescale 1ns/1ps

module ring_reset_command_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 10.0;
  localparam int RESET_CYCLES = 6;
  localparam int RETURN_WAIT = 60;

  // 851 ring cycles are exactly 4000 core cycles, so a trial that starts a multiple of that after the
  // last one sees the same core edges around every ring edge. Each trial also begins with both resets,
  // so the SRAM phase and the core edge numbers repeat as well, and only the fall of the reset moves.
  // With this ring offset the 4th core edge after the node's edge for bit 0 of the SRAM_CMD frame comes
  // 32.05 ns after it, and the slot registers the command at the SRAM pins at the 5th, 40.57 ns.
  localparam int TRIAL_EDGES = 2 * 851;

  // fall of ring_rst_n after the node's edge for bit 0 of the SRAM_CMD frame
  localparam real FIRST_FALL = 26.0;
  localparam real LAST_FALL = 44.0;
  localparam real FALL_STEP = 0.25;
  localparam int FALL_COUNT = $rtoi((LAST_FALL - FIRST_FALL) / FALL_STEP + 0.5) + 1;

  localparam bit [2:0] NODE = 3'd0;
  localparam bit [4:0] REG_SRAM_ADDR = 5'h0C;
  localparam bit [4:0] REG_SRAM_CMD = 5'h0D;
  localparam bit [4:0] REG_SRAM_WDATA = 5'h10;
  localparam bit [4:0] REG_SRAM_RDATA = 5'h14;

  // flood map words of block 0
  localparam bit [10:0] WORD = 11'd5;
  localparam bit [10:0] OTHER_WORD = 11'd9;
  localparam bit [63:0] OLD_DATA = 64'h1111_2222_3333_4444;
  localparam bit [63:0] NEW_DATA = 64'hAAAA_BBBB_CCCC_DDDD;
  localparam bit [63:0] OTHER_DATA = 64'h5555_6666_7777_8888;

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

  function automatic bit [31:0] frame_of(input bit [4:0] register, input bit write, input bit [15:0] data);
    return {NODE, register, write, 7'd0, data};
  endfunction

  // Drive at falling edges. The edge for bit 0 is the rising edge after its falling edge.
  event bit0_edge;

  task automatic send_frame(input bit [31:0] frame);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[bit_index];
    end
    @(posedge ring_clk);
    -> bit0_edge;
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    end
  endtask

  // One frame and its return, which must carry ACK and no REFUSED.
  task automatic access(input bit [4:0] register, input bit write, input bit [15:0] data,
                        output bit [15:0] answer, inout string problems);
    returned.delete();
    send_frame(frame_of(register, write, data));
    for (int cycle = 0; cycle < RETURN_WAIT && returned.size() == 0; cycle++)
      @(negedge ring_clk);
    if (returned.size() == 0 || returned[0][17:16] != 2'b10)
      problems = {problems, $sformatf("\n  frame %08h returned %s", frame_of(register, write, data),
                                      returned.size() ? $sformatf("%08h", returned[0]) : "nothing")};
    answer = returned.size() ? returned[0][15:0] : 16'd0;
  endtask

  task automatic write_register(input bit [4:0] register, input bit [15:0] data, inout string problems);
    bit [15:0] answer;
    access(register, 1'b1, data, answer, problems);
  endtask

  task automatic read_register(input bit [4:0] register, output bit [15:0] value, inout string problems);
    access(register, 1'b0, 16'h0000, value, problems);
  endtask

  task automatic write_data(input bit [63:0] data, inout string problems);
    for (int half = 0; half < 4; half++)
      write_register(REG_SRAM_WDATA + 5'(half), data[16 * half +: 16], problems);
  endtask

  task automatic read_data(output bit [63:0] data, inout string problems);
    for (int half = 0; half < 4; half++)
      read_register(REG_SRAM_RDATA + 5'(half), data[16 * half +: 16], problems);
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

  // One trial: word 5 old, SRAM_RDATA from another word, then SRAM_CMD = 1 with new data and the ring
  // reset falling fall_ns after the node's edge for bit 0 of that frame.
  task automatic trial(input real fall_ns, input bit odd_toggle, output string outcome, output string problems);
    bit [15:0] address;
    bit [63:0] rdata_before;
    bit [63:0] word;
    bit whole;
    bit none;

    problems = "";
    reset_both((ring_edge / TRIAL_EDGES + 1) * TRIAL_EDGES);

    write_register(REG_SRAM_ADDR, {5'd0, WORD}, problems);
    write_data(OLD_DATA, problems);
    write_register(REG_SRAM_CMD, 16'h0001, problems);
    write_register(REG_SRAM_ADDR, {5'd0, OTHER_WORD}, problems);
    write_register(REG_SRAM_CMD, 16'h0000, problems);
    write_register(REG_SRAM_ADDR, {5'd0, WORD}, problems);
    write_data(NEW_DATA, problems);

    // One more access leaves the request toggle at the other value when the command is sent, so
    // that a reset which returned the toggle to 0 would raise a request of its own in one of the two.
    if (odd_toggle)
      read_register(REG_SRAM_ADDR, address, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      return;
    end

    fork
      send_frame(frame_of(REG_SRAM_CMD, 1'b1, 16'h0001));
      begin
        @(bit0_edge);
        #(fall_ns);
        ring_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(ring_edge + 8);

    // SRAM_ADDR and SRAM_RDATA as the command left them, then word 5 read back
    read_register(REG_SRAM_ADDR, address, problems);
    read_data(rdata_before, problems);
    write_register(REG_SRAM_ADDR, {5'd0, WORD}, problems);
    write_register(REG_SRAM_CMD, 16'h0000, problems);
    read_data(word, problems);
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      return;
    end

    whole = word == NEW_DATA && address == WORD + 1 && rdata_before == OTHER_DATA;
    none = word == OLD_DATA && address == WORD && rdata_before == OTHER_DATA;
    outcome = whole ? "whole" : none ? "not at all" : "";
    if (!whole && !none)
      problems = $sformatf(": SRAM_ADDR %0d, word 5 %016h, SRAM_RDATA %016h before the read-back", address, word,
                           rdata_before);
  endtask

  initial begin
    int failures;
    int trials;
    int whole_count;
    int none_count;
    real first_failing;
    real last_failing;
    string outcome;
    string problems;

    ring_edge = 0;
    shift_count = 0;
    failures = 0;
    trials = 0;
    whole_count = 0;
    none_count = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    fork
      begin
        #20ms;
        $display("RING RESET COMMAND FAIL: watchdog at %0t", $time);
        $finish;
      end
    join_none

    // the other word, loaded once, since no trial writes it
    problems = "";
    reset_both(1);
    write_register(REG_SRAM_ADDR, {5'd0, OTHER_WORD}, problems);
    write_data(OTHER_DATA, problems);
    write_register(REG_SRAM_CMD, 16'h0001, problems);
    if (problems != "") begin
      $display("RING RESET COMMAND FAIL: loading word %0d%s", OTHER_WORD, problems);
      $finish;
    end

    for (int trial_index = 0; trial_index < 2 * FALL_COUNT; trial_index++) begin
      real fall_ns;
      bit odd_toggle;

      fall_ns = FIRST_FALL + (trial_index / 2) * FALL_STEP;
      odd_toggle = trial_index % 2;
      trials += 1;
      trial(fall_ns, odd_toggle, outcome, problems);
      if (problems == "") begin
        if (outcome == "whole")
          whole_count += 1;
        else
          none_count += 1;
        continue;
      end
      if (failures == 0)
        first_failing = fall_ns;
      last_failing = fall_ns;
      failures += 1;
      $display("RING RESET COMMAND FAIL: fall %.2f ns after the edge for bit 0, %s toggle%s", fall_ns,
               odd_toggle ? "other" : "first", problems);
    end

    if (failures != 0)
      $display("RING RESET COMMAND FAIL: %0d of %0d trials, falls from %.2f to %.2f ns", failures, trials,
               first_failing, last_failing);
    else
      $display("RING RESET COMMAND PASS: %0d trials, falls %.2f to %.2f ns in steps of %.2f ns at both toggle values, %0d whole and %0d not at all",
               trials, FIRST_FALL, LAST_FALL, FALL_STEP, whole_count, none_count);
    $finish;
  end

endmodule
