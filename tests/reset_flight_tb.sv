// Core reset against an event at each stage of block 0's pipeline, seen at the singles port
`timescale 1ns/1ps

module reset_flight_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.7;
  localparam real RESET_LENGTH = 4 * RING_PERIOD;

  // Offsets in core cycles from the edge that takes the event to the fall of core_rst_n. The block
  // output comes 16 or 17 cycles after that edge, and the last offset stays clear of the feeder's
  // output buffer, whose valid bit may still move a word up to three edges into a reset.
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET = 21;

  localparam int FIRST_TAKEN_EDGE = 3;
  localparam int LANE0_LATENCY_ODD = 27;
  localparam int SETTLE_EDGES = 60;

  // We use crystal 0 with a window that passes every energy. A data register that keeps its valid bit
  // through a reset holds zero, which decodes to crystal 0, so such a stale word reaches the port.
  localparam bit [8:0] FLOOD_WORD = 9'd260;
  localparam bit [63:0] FLOOD_DATA = 64'h0000_0000_0000_0000;
  localparam bit [5:0] CRYSTAL = 6'd0;
  localparam bit [63:0] TABLE_DATA = {16'hFFFF, 16'h0000, 16'h0000, 16'h1000};
  localparam bit [11:0] AMPLITUDE = 12'h100;
  localparam bit [15:0] ENERGY = 16'd1024;

  // partition 0 registers
  localparam bit [2:0] NODE = 3'd0;
  localparam bit [4:0] REG_SRAM_ADDR = 5'h0C;
  localparam bit [4:0] REG_SRAM_CMD = 5'h0D;
  localparam bit [4:0] REG_SRAM_WDATA = 5'h10;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic blk0_valid;
  logic [47:0] blk0_amp;
  logic [31:0] blk0_time;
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
    .blk0_valid    (blk0_valid),
    .blk0_amp      (blk0_amp),
    .blk0_time     (blk0_time),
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

  // core edges, numbered as on the interface page
  int core_edge;
  bit watching;
  bit [63:0] singles [$];
  int single_edges [$];
  int unknown_outputs;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1)
      core_edge += 1;
    else
      core_edge = 0;

    if (watching) begin
      if ($isunknown(singles_valid) || (singles_valid === 1'b1 && $isunknown(singles_data)))
        unknown_outputs += 1;
      else if (singles_valid === 1'b1 && singles_data[63] === 1'b0) begin
        singles.push_back(singles_data);
        single_edges.push_back(core_edge);
      end
    end
  end

  // returned frames
  bit [31:0] returned [$];
  bit [31:0] shift;
  int shift_count;

  always @(posedge ring_clk) begin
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

  task automatic send_frame(input bit [4:0] register, input bit [15:0] data);
    bit [31:0] frame = {NODE, register, 1'b1, 7'd0, data};
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[bit_index];
    end
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    end
  endtask

  task automatic load_word(input bit is_table, input bit [8:0] word, input bit [63:0] data);
    send_frame(REG_SRAM_ADDR, {5'd0, 1'b0, is_table, word});
    for (int half = 0; half < 4; half++)
      send_frame(REG_SRAM_WDATA + 5'(half), data[16 * half +: 16]);
    send_frame(REG_SRAM_CMD, 16'h0001);
  endtask

  // The event is driven at the falling edge before the numbered edge that takes it.
  task automatic send_event(input int edge_number, input bit [31:0] event_time);
    if (core_edge >= edge_number)
      $fatal(1, "RESET FLIGHT FAIL: edge %0d has passed (now %0d)", edge_number, core_edge);
    while (core_edge < edge_number - 1)
      @(negedge core_clk);
    blk0_valid = 1'b1;
    blk0_amp = {4{AMPLITUDE}};
    blk0_time = event_time;
    @(negedge core_clk);
    blk0_valid = 1'b0;
  endtask

  task automatic wait_edge(input int edge_number);
    while (core_edge < edge_number)
      @(negedge core_clk);
  endtask

  // Release at a falling edge, so that edge 1 is the next rising one.
  task automatic core_reset();
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic bit [63:0] single_word(input bit [31:0] event_time);
    return {1'b0, 3'd0, CRYSTAL, 6'd0, ENERGY, event_time};
  endfunction

  initial begin
    int failures;
    int trials;
    string failed_offsets;
    bit [31:0] probe_time;
    bit [31:0] test_time;
    int test_edge;

    core_edge = 0;
    watching = 1'b0;
    unknown_outputs = 0;
    shift_count = 0;
    failures = 0;
    trials = 0;
    failed_offsets = "";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    blk0_valid = 1'b0;
    blk0_amp = 48'd0;
    blk0_time = 32'd0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    fork
      begin
        #2ms;
        $display("RESET FLIGHT FAIL: watchdog at %0t", $time);
        $finish;
      end
    join_none

    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6)
      @(negedge ring_clk);

    // flood map word and table word of block 0
    load_word(1'b0, FLOOD_WORD, FLOOD_DATA);
    load_word(1'b1, 9'(CRYSTAL), TABLE_DATA);
    repeat (60)
      @(negedge ring_clk);
    if (returned.size() != 12) begin
      $display("RESET FLIGHT FAIL: %0d of 12 configuration frames returned", returned.size());
      $finish;
    end
    foreach (returned[index])
      if (returned[index][17:16] != 2'b10) begin
        $display("RESET FLIGHT FAIL: configuration frame %0d returned %08h, not acknowledged", index,
                 returned[index]);
        $finish;
      end
    watching = 1'b1;

    // Both parities of the taking edge, because the FIFO hands on at odd edges only.
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        test_time = 32'h0000_4000 + 32'(trials);
        probe_time = 32'h0000_8000 + 32'(trials);
        trials += 1;
        singles.delete();
        single_edges.delete();

        test_edge = core_edge + 4;
        if (test_edge % 2 != parity)
          test_edge += 1;
        send_event(test_edge, test_time);
        wait_edge(test_edge + offset);
        core_reset();

        send_event(FIRST_TAKEN_EDGE, probe_time);
        wait_edge(FIRST_TAKEN_EDGE + SETTLE_EDGES);

        if (singles.size() == 1 && singles[0] == single_word(probe_time)
            && single_edges[0] == FIRST_TAKEN_EDGE + LANE0_LATENCY_ODD)
          continue;
        failures += 1;
        failed_offsets = $sformatf("%s %0d%s", failed_offsets, offset, parity ? "o" : "e");
        $display("RESET FLIGHT FAIL: offset %0d, event at an %s edge: %0d singles since the event", offset,
                 parity ? "odd" : "even", singles.size());
        foreach (singles[index])
          $display("  edge %0d: %016h%s", single_edges[index], singles[index],
                   singles[index] == single_word(test_time) ? " (event in flight)" :
                   singles[index] == single_word(probe_time) ? " (probe)" : "");
        $display("  expected only %016h at edge %0d", single_word(probe_time), FIRST_TAKEN_EDGE + LANE0_LATENCY_ODD);
      end
    end

    if (unknown_outputs != 0)
      $display("RESET FLIGHT FAIL: singles port unknown at %0d edges", unknown_outputs);
    else if (failures != 0)
      $display("RESET FLIGHT FAIL: %0d of %0d trials, offsets%s (e even, o odd edge)", failures, trials,
               failed_offsets);
    else
      $display("RESET FLIGHT PASS: %0d trials, offsets %0d to %0d at both parities, each probe single at edge %0d",
               trials, FIRST_OFFSET, LAST_OFFSET, FIRST_TAKEN_EDGE + LANE0_LATENCY_ODD);
    $finish;
  end

endmodule
