// Reset skew around the core edges of a register write at partition node 0 or the top's node 4, on the skew
// copy of the design
`timescale 1ns/1ps

module reset_skew_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 10.0;
  localparam int RESET_CYCLES = 6;
`ifdef RESET_SKEW_TOP
  localparam bit [2:0] NODE = 3'd4;
  localparam int RETURN_WAIT = 120;
  localparam real NODE_DELAY = RING_PERIOD;
`else
  localparam bit [2:0] NODE = 3'd0;
  localparam int RETURN_WAIT = 60;
  localparam real NODE_DELAY = 0.0;
`endif

  // 851 ring cycles are exactly 4000 core cycles, so every trial starts on a multiple of that and sees the
  // same core edges around every ring edge. Each trial also begins with both resets, so the SRAM phase
  // repeats as well. With this ring offset the core side takes the written request at the 3rd core edge
  // after the node's edge for bit 0 (23.73 ns in the ring case, 22.10 ns in the core case and about 18 ns
  // at the top), and ram_req rises at the 4th. In the core case the slot then takes the command at the
  // 5th or the 6th edge, depending on the SRAM phase, and SRAM_ADDR steps on at the 8th or the 9th.
  localparam int SLOT_EDGES = 851;

  // The early group falls first and the reset pin follows by each of these lags. Every lag is below
  // one core period, so exactly one core edge or none lies between the two falls.
  localparam int LAG_COUNT = 3;
  localparam real LAGS [LAG_COUNT] = '{0.5, 4.5, 8.5};

  // early falls after the node's edge for bit 0 of the written frame, in coarser steps on the larger top
  localparam real RING_FIRST_FALL = 8.0;
  localparam real RING_LAST_FALL = 32.0;
`ifdef RESET_SKEW_TOP
  localparam real RING_FALL_STEP = 0.5;
`else
  localparam real RING_FALL_STEP = 0.25;
`endif
  localparam real CORE_FIRST_FALL = 30.0;
  localparam real CORE_LAST_FALL = 70.0;
  localparam real CORE_FALL_STEP = 0.5;

  localparam bit [4:0] REG_EPOCH = 5'h02;
  localparam bit [4:0] REG_RATE = 5'h08;
  localparam bit [4:0] REG_BASELINE = 5'h04;
  localparam bit [4:0] REG_SRAM_ADDR = 5'h0C;
  localparam bit [4:0] REG_SRAM_CMD = 5'h0D;
  localparam bit [4:0] REG_SRAM_WDATA = 5'h10;
  localparam bit [4:0] REG_SRAM_RDATA = 5'h14;

  // ring reset case: words of block 0's correction table
  localparam bit [10:0] TABLE_WORD = 11'h230;
  localparam bit [10:0] READ_WORD = 11'h233;
  localparam bit [63:0] OLD_DATA = 64'h1111_2222_3333_4444;
  localparam bit [63:0] NEW_DATA = 64'hAAAA_BBBB_CCCC_DDDD;
  localparam bit [63:0] READ_DATA = 64'h5555_6666_7777_8888;
  localparam bit [11:0] BASELINES [8] = '{12'h5A3, 12'h1C7, 12'hE08, 12'h36D, 12'h9B2, 12'h471, 12'hC3C, 12'h0F5};

  // core reset case: words of block 0's flood map. Word 0 and the words that keep some of the command
  // word's address bits are where a write with a cleared address would land.
  localparam bit [10:0] COMMAND_WORD = 11'h0A5;
  localparam int WATCHED_COUNT = 7;
  localparam bit [10:0] WATCHED [WATCHED_COUNT] = '{11'h000, 11'h005, 11'h025, 11'h080, 11'h0A4, 11'h0A5, 11'h0A6};
  localparam bit [63:0] COMMAND_DATA = 64'hAAAA_BBBB_CCCC_DDDD;

  // top case: EPOCH values, S 5 with the marker enabled and S 19 without
  localparam bit [15:0] EPOCH_OLD = 16'h0105;
  localparam bit [15:0] EPOCH_NEW = 16'h0013;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic skew_early_n;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_data;
  wire ring_out_frame;
  wire west_data;
  wire west_frame;
  wire [3:0] lane_valid;
  wire [255:0] lane_data;
  wire singles_valid;
  wire [63:0] singles_data;
  wire [8:0] scan_out;

`ifdef RESET_SKEW_TOP
  // The frames pass node 4 and then the four partitions.
  sdf_top u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .blk0_valid     (1'b0),
    .blk0_amp       (48'd0),
    .blk0_time      (32'd0),
    .blk1_valid     (1'b0),
    .blk1_amp       (48'd0),
    .blk1_time      (32'd0),
    .blk2_valid     (1'b0),
    .blk2_amp       (48'd0),
    .blk2_time      (32'd0),
    .blk3_valid     (1'b0),
    .blk3_amp       (48'd0),
    .blk3_time      (32'd0),
    .blk4_valid     (1'b0),
    .blk4_amp       (48'd0),
    .blk4_time      (32'd0),
    .blk5_valid     (1'b0),
    .blk5_amp       (48'd0),
    .blk5_time      (32'd0),
    .blk6_valid     (1'b0),
    .blk6_amp       (48'd0),
    .blk6_time      (32'd0),
    .blk7_valid     (1'b0),
    .blk7_amp       (48'd0),
    .blk7_time      (32'd0),
    .singles_valid  (singles_valid),
    .singles_data   (singles_data),
    .singles_ready  (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .skew_early_n   (skew_early_n)
  );

`else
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
    .blk1_time          (32'd0),
    .skew_early_n       (skew_early_n)
  );
`endif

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

  task automatic read_block(input bit [4:0] first, output bit [63:0] data, inout string problems);
    for (int half = 0; half < 4; half++)
      read_register(first + 5'(half), data[16 * half +: 16], problems);
  endtask

  task automatic write_word(input bit [10:0] address, input bit [63:0] data, inout string problems);
    write_register(REG_SRAM_ADDR, {5'd0, address}, problems);
    write_data(data, problems);
    write_register(REG_SRAM_CMD, 16'h0001, problems);
  endtask

  task automatic read_word(input bit [10:0] address, output bit [63:0] data, inout string problems);
    write_register(REG_SRAM_ADDR, {5'd0, address}, problems);
    write_register(REG_SRAM_CMD, 16'h0000, problems);
    read_block(REG_SRAM_RDATA, data, problems);
  endtask

  // Both resets at the first edge of the next slot. Releasing the core reset one core period later
  // inverts the SRAM phase at every later core edge.
  int core_delay;

  task automatic reset_both();
    int start;
    start = (ring_edge / SLOT_EDGES + 1) * SLOT_EDGES;
    wait_ring(start);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(start + RESET_CYCLES);
    ring_rst_n = 1'b1;
    #(core_delay * CORE_PERIOD);
    core_rst_n = 1'b1;
    wait_ring(start + RESET_CYCLES + 6);
  endtask

  // A register write, with skew_early_n falling early_ns after the node's edge for bit 0 and the reset
  // pin lag_ns after that. skew_early_n stays low until the pin releases, so both groups leave reset
  // together.
  task automatic skewed_write(input bit [4:0] register, input bit [15:0] data, input bit ring_reset,
                              input real early_ns, input real lag_ns);
    fork
      send_frame(frame_of(register, 1'b1, data));
      begin
        @(bit0_edge);
        #(NODE_DELAY + early_ns);
        skew_early_n = 1'b0;
        #(lag_ns);
        if (ring_reset)
          ring_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        skew_early_n = 1'b1;
      end
    join
  endtask

  function automatic string word_text(input bit [63:0] data, input bit [63:0] old_data, input bit [63:0] new_data);
    return data == old_data ? "unchanged" : data == new_data ? "written" : $sformatf("%016h", data);
  endfunction

  // Ring reset: the command runs whole (word written, SRAM_ADDR 0x231) or not at all (word and SRAM_ADDR
  // as they were), and no other core register changes. Words are reloaded after a failing trial in a slot
  // of their own, so that the SRAM_CMD frame of every trial meets the core clock at the same phase.
  bit reload;

  task automatic ring_trial(input real early_ns, input real lag_ns, output string outcome, output string problems);
    bit [15:0] address;
    bit [15:0] baseline;
    bit [63:0] read_data;
    bit [63:0] write_data_after;
    bit [63:0] word;
    string changes;

    problems = "";
    changes = "";
    if (reload) begin
      reset_both();
      write_word(READ_WORD, READ_DATA, problems);
      reload = 1'b0;
    end
    reset_both();

    for (int index = 0; index < 8; index++)
      write_register(REG_BASELINE + 5'(index), {4'd0, BASELINES[index]}, problems);
    write_word(TABLE_WORD, OLD_DATA, problems);
    read_word(READ_WORD, read_data, problems);
    write_register(REG_SRAM_ADDR, {5'd0, TABLE_WORD}, problems);
    write_data(NEW_DATA, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      reload = 1'b1;
      return;
    end

    skewed_write(REG_SRAM_CMD, 16'h0001, 1'b1, early_ns, lag_ns);
    wait_ring(ring_edge + 8);

    read_register(REG_SRAM_ADDR, address, problems);
    read_block(REG_SRAM_RDATA, read_data, problems);
    read_block(REG_SRAM_WDATA, write_data_after, problems);
    for (int index = 0; index < 8; index++) begin
      read_register(REG_BASELINE + 5'(index), baseline, problems);
      if (baseline != {4'd0, BASELINES[index]})
        changes = {changes, $sformatf(", baseline 0x%02h %03h", REG_BASELINE + 5'(index), baseline)};
    end
    read_word(TABLE_WORD, word, problems);
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      reload = 1'b1;
      return;
    end

    if (read_data != READ_DATA)
      changes = {changes, $sformatf(", SRAM_RDATA %016h", read_data)};
    if (write_data_after != NEW_DATA)
      changes = {changes, $sformatf(", SRAM_WDATA %016h", write_data_after)};

    outcome = "";
    if (address == {5'd0, TABLE_WORD} + 16'd1 && word == NEW_DATA)
      outcome = "whole";
    if (address == {5'd0, TABLE_WORD} && word == OLD_DATA)
      outcome = "not at all";
    if (outcome == "" || changes != "") begin
      problems = $sformatf(": SRAM_ADDR %03h, word %03h %s%s", address, TABLE_WORD,
                           word_text(word, OLD_DATA, NEW_DATA), changes);
      reload = 1'b1;
    end
  endtask

  // Core reset: every watched word but the command's keeps its contents, and that one holds its old
  // data or the command's.
  function automatic bit [63:0] contents(input bit [10:0] address);
    return {4{5'd0, address}} ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  task automatic core_trial(input real early_ns, input real lag_ns, output string outcome, output string problems);
    bit [63:0] word;
    string changes;

    problems = "";
    if (reload) begin
      reset_both();
      for (int index = 0; index < WATCHED_COUNT; index++)
        write_word(WATCHED[index], contents(WATCHED[index]), problems);
      reload = 1'b0;
    end
    reset_both();

    write_word(COMMAND_WORD, contents(COMMAND_WORD), problems);
    write_register(REG_SRAM_ADDR, {5'd0, COMMAND_WORD}, problems);
    write_data(COMMAND_DATA, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      reload = 1'b1;
      return;
    end

    skewed_write(REG_SRAM_CMD, 16'h0001, 1'b0, early_ns, lag_ns);
    wait_ring(ring_edge + 10);

    outcome = "";
    changes = "";
    for (int index = 0; index < WATCHED_COUNT; index++) begin
      read_word(WATCHED[index], word, problems);
      if (WATCHED[index] == COMMAND_WORD && word == COMMAND_DATA)
        outcome = "new";
      else if (WATCHED[index] == COMMAND_WORD && word == contents(COMMAND_WORD))
        outcome = "old";
      else if (word != contents(WATCHED[index]))
        changes = {changes, $sformatf(", word %03h %s", WATCHED[index],
                                      word == COMMAND_DATA ? "holds the command's data" : $sformatf("%016h", word))};
    end
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      reload = 1'b1;
      return;
    end
    if (changes != "") begin
      problems = {":", changes.substr(1, changes.len() - 1)};
      reload = 1'b1;
    end
  endtask

  // Ring reset at the top: EPOCH holds its old value or the new one, and no RATE counter moves.
  task automatic epoch_trial(input real early_ns, input real lag_ns, output string outcome, output string problems);
    bit [15:0] epoch;
    bit [15:0] rate;
    string changes;

    problems = "";
    changes = "";
    reset_both();
    write_register(REG_EPOCH, EPOCH_OLD, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      return;
    end

    skewed_write(REG_EPOCH, EPOCH_NEW, 1'b1, early_ns, lag_ns);
    wait_ring(ring_edge + 8);

    read_register(REG_EPOCH, epoch, problems);
    for (int index = 0; index < 8; index++) begin
      read_register(REG_RATE + 5'(index), rate, problems);
      if (rate != 16'd0)
        changes = {changes, $sformatf(", RATE%0d %0d", index, rate)};
    end
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      return;
    end

    outcome = epoch == EPOCH_NEW ? "whole" : epoch == EPOCH_OLD ? "not at all" : "";
    if (outcome == "" || changes != "")
      problems = $sformatf(": EPOCH %04h%s", epoch, changes);
  endtask

  initial begin
    bit ring_reset;
    string label;
    string which;
    real first_fall;
    real last_fall;
    real fall_step;
    int failures;
    int trials;
    int first_count;
    int second_count;
    real first_failing;
    real last_failing;
    string outcome;
    string problems;

    if (!$value$plusargs("reset=%s", which) || (which != "ring" && which != "core")) begin
      $display("RESET SKEW FAIL: +reset=ring or +reset=core is needed");
      $finish;
    end
    ring_reset = which == "ring";
`ifdef RESET_SKEW_TOP
    label = "RESET SKEW TOP";
    if (!ring_reset) begin
      $display("%s FAIL: the top is tested with the ring reset only", label);
      $finish;
    end
`else
    label = ring_reset ? "RESET SKEW RING" : "RESET SKEW CORE";
`endif
    first_fall = ring_reset ? RING_FIRST_FALL : CORE_FIRST_FALL;
    last_fall = ring_reset ? RING_LAST_FALL : CORE_LAST_FALL;
    fall_step = ring_reset ? RING_FALL_STEP : CORE_FALL_STEP;

    ring_edge = 0;
    shift_count = 0;
    failures = 0;
    trials = 0;
    first_count = 0;
    second_count = 0;
    reload = 1'b1;
    core_delay = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    skew_early_n = 1'b1;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    fork
      begin
        #400ms;
        $display("%s FAIL: watchdog at %0t", label, $time);
        $finish;
      end
    join_none

    // The ring case is judged at one SRAM phase and the core case at both.
    for (real fall_ns = first_fall; fall_ns <= last_fall + fall_step / 2; fall_ns += fall_step) begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        for (core_delay = 0; core_delay <= (ring_reset ? 0 : 1); core_delay++) begin
          trials += 1;
`ifdef RESET_SKEW_TOP
          epoch_trial(fall_ns, LAGS[lag], outcome, problems);
`else
          if (ring_reset)
            ring_trial(fall_ns, LAGS[lag], outcome, problems);
          else
            core_trial(fall_ns, LAGS[lag], outcome, problems);
`endif
          if (problems == "") begin
            if (outcome == "whole" || outcome == "new")
              first_count += 1;
            else
              second_count += 1;
            continue;
          end
          if (failures == 0)
            first_failing = fall_ns;
          last_failing = fall_ns;
          failures += 1;
          $display("%s FAIL: early fall %.2f ns, pin %.2f ns later%s%s", label, fall_ns, LAGS[lag],
                   ring_reset ? "" : $sformatf(", SRAM phase %0d", core_delay), problems);
        end
      end
    end

    if (failures != 0)
      $display("%s FAIL: %0d of %0d trials, early falls from %.2f to %.2f ns", label, failures, trials,
               first_failing, last_failing);
    else if (ring_reset)
      $display("%s PASS: %0d trials, early falls %.2f to %.2f ns in steps of %.2f ns, pin %.1f to %.1f ns later, %0d whole and %0d not at all",
               label, trials, first_fall, last_fall, fall_step, LAGS[0], LAGS[LAG_COUNT - 1], first_count,
               second_count);
    else
      $display("%s PASS: %0d trials, early falls %.2f to %.2f ns in steps of %.2f ns, pin %.1f to %.1f ns later, both SRAM phases, word %03h new in %0d and old in %0d",
               label, trials, first_fall, last_fall, fall_step, LAGS[0], LAGS[LAG_COUNT - 1], COMMAND_WORD,
               first_count, second_count);
    $finish;
  end

endmodule
