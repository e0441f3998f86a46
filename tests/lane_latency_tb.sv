// Lane latency of each partition, from its own lane output slot to singles_data
`timescale 1ns/1ps

module lane_latency_tb;
  import sdf_model_pkg::*;

  localparam int LATENCY_BOUND = 8;

  real core_period;
  real ring_period;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic blk_valid [NUM_BLOCKS];
  logic [47:0] blk_amp [NUM_BLOCKS];
  logic [31:0] blk_time [NUM_BLOCKS];
  wire singles_valid;
  wire [63:0] singles_data;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_data;
  wire ring_out_frame;
  wire [8:0] scan_out;

  sdf_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .blk0_valid(blk_valid[0]),
    .blk0_amp(blk_amp[0]),
    .blk0_time(blk_time[0]),
    .blk1_valid(blk_valid[1]),
    .blk1_amp(blk_amp[1]),
    .blk1_time(blk_time[1]),
    .blk2_valid(blk_valid[2]),
    .blk2_amp(blk_amp[2]),
    .blk2_time(blk_time[2]),
    .blk3_valid(blk_valid[3]),
    .blk3_amp(blk_amp[3]),
    .blk3_time(blk_time[3]),
    .blk4_valid(blk_valid[4]),
    .blk4_amp(blk_amp[4]),
    .blk4_time(blk_time[4]),
    .blk5_valid(blk_valid[5]),
    .blk5_amp(blk_amp[5]),
    .blk5_time(blk_time[5]),
    .blk6_valid(blk_valid[6]),
    .blk6_amp(blk_amp[6]),
    .blk6_time(blk_time[6]),
    .blk7_valid(blk_valid[7]),
    .blk7_amp(blk_amp[7]),
    .blk7_time(blk_time[7]),
    .singles_valid(singles_valid),
    .singles_data(singles_data),
    .singles_ready(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Own lane output of each partition, slot 0
  logic lane_valid [NUM_PARTITIONS];
  logic [63:0] lane_data [NUM_PARTITIONS];
  assign lane_valid[0] = dut.u_part0.lane_out_valid[0];
  assign lane_valid[1] = dut.u_part1.lane_out_valid[0];
  assign lane_valid[2] = dut.u_part2.lane_out_valid[0];
  assign lane_valid[3] = dut.u_part3.lane_out_valid[0];
  assign lane_data[0] = dut.u_part0.lane_out_data[63:0];
  assign lane_data[1] = dut.u_part1.lane_out_data[63:0];
  assign lane_data[2] = dut.u_part2.lane_out_data[63:0];
  assign lane_data[3] = dut.u_part3.lane_out_data[63:0];

  int errors;
  longint core_cycle;
  longint lane_cycle [NUM_PARTITIONS];
  longint output_cycle;
  bit [63:0] output_word;

  always @(posedge core_clk) begin
    core_cycle += 1;
    for (int partition = 0; partition < NUM_PARTITIONS; partition++)
      if (lane_valid[partition] === 1'b1 && lane_cycle[partition] < 0)
        lane_cycle[partition] = core_cycle;
    if (singles_valid === 1'b1 && singles_data[63] === 1'b0 && output_cycle < 0) begin
      output_cycle = core_cycle;
      output_word = singles_data;
    end
  end

  task automatic send_frame(bit [31:0] frame);
    for (int i = FRAME_BITS - 1; i >= 0; i--) begin
      @(posedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= frame[i];
    end
    repeat (FRAME_GAP) begin
      @(posedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data <= 1'b0;
    end
  endtask

  task automatic load_word(int unsigned block, bit is_table, int unsigned word, bit [63:0] data);
    send_frame(frame_build(block / 2, REG_SRAM_ADDR, 1, sram_address(block % 2, is_table, word)));
    for (int half = 0; half < 4; half++)
      send_frame(frame_build(block / 2, REG_SRAM_WDATA + half, 1, data[16 * half +: 16]));
    send_frame(frame_build(block / 2, REG_SRAM_CMD, 1, 16'h0001));
  endtask

  initial begin
    block_map map;
    random_source random;
    bit [11:0] baseline [4];
    bit [47:0] amplitudes;
    event_result_t result;
    bit [63:0] expected;
    int unsigned block;
    int unsigned latency;

    errors = 0;
    core_cycle = 0;
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    ring_in_data = 0;
    ring_in_frame = 0;
    for (int i = 0; i < NUM_BLOCKS; i++) begin
      blk_valid[i] = 0;
      blk_amp[i] = 0;
      blk_time[i] = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    ring_period = 12.5;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #1.237;
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    #(6 * ring_period);
    @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (6)
      @(posedge ring_clk);

    // Block 0 of each partition: one flood word of crystal 5 and its table word
    map = new();
    random = new(3);
    for (int i = 0; i < 4; i++)
      baseline[i] = 0;
    map.write_word(0, 8 * 20 + 2, {8{8'h05}});
    map.write_word(1, 5, make_crystal_word(16'h1000, 16'h0000, 16'h0000, 16'hFFFF));
    for (int partition = 0; partition < NUM_PARTITIONS; partition++) begin
      load_word(2 * partition, 0, 8 * 20 + 2, map.flood[8 * 20 + 2]);
      load_word(2 * partition, 1, 5, map.crystal_word[5]);
    end
    repeat (RING_LATENCY + 4)
      @(posedge ring_clk);

    $display("lane  lane output cycle  singles cycle  latency");
    for (int partition = 0; partition < NUM_PARTITIONS; partition++) begin
      block = 2 * partition;
      if (!aim_event(random, baseline, 16 + random.below(8), 20, 3000, amplitudes))
        errors += 1;
      result = decode_event(map, amplitudes, 32'h0000_1000 + 32'(partition));
      expected = single_word(block, result.crystal, 6'd0, result.energy, result.time_corrected);

      for (int i = 0; i < NUM_PARTITIONS; i++)
        lane_cycle[i] = -1;
      output_cycle = -1;
      @(negedge core_clk);
      blk_valid[block] = 1;
      blk_amp[block] = amplitudes;
      blk_time[block] = 32'h0000_1000 + 32'(partition);
      @(negedge core_clk);
      blk_valid[block] = 0;
      repeat (80)
        @(negedge core_clk);

      if (result.kind != RESULT_SINGLE || lane_cycle[partition] < 0 || output_cycle < 0) begin
        $display("BENCH FAIL: lane %0d: no single seen (lane %0d, output %0d)", partition, lane_cycle[partition],
                 output_cycle);
        errors += 1;
        continue;
      end
      if (output_word[63:54] != expected[63:54] || output_word[47:0] != expected[47:0]) begin
        $display("BENCH FAIL: lane %0d: single %016h, expected %016h", partition, output_word, expected);
        errors += 1;
      end
      latency = output_cycle - lane_cycle[partition];
      $display("%4d  %17d  %13d  %7d", partition, lane_cycle[partition], output_cycle, latency);
      if (latency > LATENCY_BOUND) begin
        $display("BENCH FAIL: lane %0d takes %0d cycles, bound %0d", partition, latency, LATENCY_BOUND);
        errors += 1;
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
