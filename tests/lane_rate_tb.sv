// Both blocks of one partition at the block ports' peak rate, seen on the partition's lane and at the singles port
`timescale 1ns/1ps

// One burst into blocks 0 and 1 of a partition on its own, or of u_part0 at the top
module lane_rate_case #(
  parameter bit AT_TOP = 1'b0,
  parameter int DEPTH = 2,
  parameter int EVENTS = 1500,
  parameter int LAG = 0
) (
  input  logic core_clk,
  input  logic ring_clk,
  output bit   done,
  output bit   failed
);

  localparam real RESET_LENGTH = 160.0;
  localparam int CREDIT_DELAY = 3;
  localparam int START_CYCLES = 32;
  localparam int SETTLE_CYCLES = 300;
  localparam int RETURN_WAIT = 120;

  // Every event falls in bin (32, 32), whose code names one crystal with a window that passes all.
  localparam bit [11:0] AMPLITUDE = 12'd100;
  localparam bit [8:0] FLOOD_WORD = 9'd260;
  localparam bit [5:0] CRYSTAL = 6'd5;
  localparam bit [63:0] FLOOD_DATA = {56'hFFFF_FFFF_FFFF_FF, 2'b00, CRYSTAL};
  localparam bit [63:0] TABLE_DATA = {16'hFFFF, 16'h0000, 16'h0000, 16'h1000};
  localparam bit [15:0] ENERGY = 16'd400;
  localparam bit [31:0] FIRST_TIME = 32'h0000_1000;

  localparam bit [2:0] NODE = 3'd0;
  localparam bit [4:0] REG_SRAM_ADDR = 5'h0C;
  localparam bit [4:0] REG_SRAM_CMD = 5'h0D;
  localparam bit [4:0] REG_SRAM_WDATA = 5'h10;
  localparam bit [4:0] REG_OVF0 = 5'h18;
  localparam bit [4:0] REG_OVF1 = 5'h19;

  string name;
  logic core_rst_n;
  logic ring_rst_n;
  logic blk0_valid;
  logic [47:0] blk0_amp;
  logic [31:0] blk0_time;
  logic blk1_valid;
  logic [47:0] blk1_amp;
  logic [31:0] blk1_time;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_data;
  wire ring_out_frame;
  wire out_valid;
  wire [63:0] out_data;
  bit [CREDIT_DELAY-1:0] credit_line;

  generate
    if (AT_TOP) begin : g_top
      wire [8:0] scan_out;

      sdf_top u_dut (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_n),
        .ring_rst_n    (ring_rst_n),
        .blk0_valid    (blk0_valid),
        .blk0_amp      (blk0_amp),
        .blk0_time     (blk0_time),
        .blk1_valid    (blk1_valid),
        .blk1_amp      (blk1_amp),
        .blk1_time     (blk1_time),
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
        .singles_valid (out_valid),
        .singles_data  (out_data),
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
    end else begin : g_part
      wire [3:0] lane_valid;
      wire [255:0] lane_data;
      wire west_data;
      wire west_frame;

      // The ring turns round at the west edge, as the top's west strip does.
      sdf_part #(
        .FIFO_DEPTH (DEPTH)
      ) u_dut (
        .core_clk           (core_clk),
        .core_clk_slot      (3'd0),
        .ring_clk           (ring_clk),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .part_id            (2'd0),
        .lane_out_valid     (lane_valid),
        .lane_out_data      (lane_data),
        .credit_in          ({3'd0, credit_line[CREDIT_DELAY-1]}),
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
        .blk0_valid         (blk0_valid),
        .blk0_amp           (blk0_amp),
        .blk0_time          (blk0_time),
        .blk1_valid         (blk1_valid),
        .blk1_amp           (blk1_amp),
        .blk1_time          (blk1_time)
      );

      assign out_valid = lane_valid[0];
      assign out_data = lane_data[63:0];
    end
  endgenerate

  // core edges as on the interface page, words with their edges, and credits
  int core_edge;
  bit [63:0] words [$];
  int word_edges [$];
  int unknown_outputs;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1)
      core_edge += 1;
    else
      core_edge = 0;

    if ($isunknown(out_valid) || (out_valid === 1'b1 && $isunknown(out_data)))
      unknown_outputs += 1;
    else if (out_valid === 1'b1) begin
      words.push_back(out_data);
      word_edges.push_back(core_edge);
    end

    credit_line <= {credit_line[CREDIT_DELAY-2:0], out_valid === 1'b1};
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

  function automatic bit [31:0] frame_of(input bit [4:0] register, input bit write, input bit [15:0] data);
    return {NODE, register, write, 7'd0, data};
  endfunction

  task automatic send_frame(input bit [31:0] frame);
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

  task automatic load_word(input bit block, input bit is_table, input bit [8:0] word, input bit [63:0] data);
    send_frame(frame_of(REG_SRAM_ADDR, 1'b1, {5'd0, block, is_table, word}));
    for (int half = 0; half < 4; half++)
      send_frame(frame_of(REG_SRAM_WDATA + 5'(half), 1'b1, data[16 * half +: 16]));
    send_frame(frame_of(REG_SRAM_CMD, 1'b1, 16'h0001));
  endtask

  // A read waits for the return of its own frame.
  task automatic read_register(input bit [4:0] register, output bit [15:0] value, output bit acknowledged);
    int sent_before = returned.size();
    send_frame(frame_of(register, 1'b0, 16'h0000));
    for (int cycle = 0; cycle < RETURN_WAIT && returned.size() == sent_before; cycle++)
      @(negedge ring_clk);
    acknowledged = returned.size() > sent_before && returned[sent_before][17:16] == 2'b10;
    value = acknowledged ? returned[sent_before][15:0] : 16'd0;
  endtask

  // result
  int first_edge;
  int lost;
  int wrong;
  int idle;
  int window_words;
  int window_cycles;
  bit [15:0] ovf [2];
  string problems;

  // Words of block b must carry the times of that block's events in order. A gap in the times counts
  // as lost events, and a word that fits no event of its block counts as wrong.
  task automatic check_words();
    int next [2];
    int base [2];
    int window_start;

    base[0] = FIRST_TIME + first_edge;
    base[1] = FIRST_TIME + first_edge + LAG;
    next = '{0, 0};
    lost = 0;
    wrong = 0;
    foreach (words[index]) begin
      bit [63:0] word = words[index];
      int block = word[62:60];
      int step;

      if (word[63] || block > 1 || word[59:54] != CRYSTAL || word[53:48] != 6'd0 || word[47:32] != ENERGY) begin
        wrong += 1;
        continue;
      end
      step = word[31:0] - base[block];
      if (step < 0 || step % 2 != 0 || step / 2 < next[block] || step / 2 >= EVENTS) begin
        wrong += 1;
        continue;
      end
      lost += step / 2 - next[block];
      next[block] = step / 2 + 1;
    end
    lost += 2 * EVENTS - next[0] - next[1];

    // one word a cycle from the end of the start to the last word
    idle = 0;
    window_words = 0;
    window_cycles = 0;
    if (words.size() != 0) begin
      window_start = word_edges[0] + START_CYCLES;
      foreach (word_edges[index])
        if (word_edges[index] >= window_start)
          window_words += 1;
      if (word_edges[$] >= window_start)
        window_cycles = word_edges[$] - window_start + 1;
      idle = window_cycles - window_words;
    end
  endtask

  initial begin
    bit acknowledged;
    int configuration_frames;

    name = $sformatf("%s, FIFO_DEPTH %0d, %0d events a block%s", AT_TOP ? "top" : "partition", DEPTH, EVENTS,
                     LAG ? ", block 1 one edge later" : "");
    done = 1'b0;
    failed = 1'b0;
    problems = "";
    core_edge = 0;
    unknown_outputs = 0;
    shift_count = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    blk0_valid = 1'b0;
    blk0_amp = 48'd0;
    blk0_time = 32'd0;
    blk1_valid = 1'b0;
    blk1_amp = 48'd0;
    blk1_time = 32'd0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;

    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6)
      @(negedge ring_clk);

    // flood map word and table word of both blocks
    for (int block = 0; block < 2; block++) begin
      load_word(block[0], 1'b0, FLOOD_WORD, FLOOD_DATA);
      load_word(block[0], 1'b1, 9'(CRYSTAL), TABLE_DATA);
    end
    configuration_frames = 24;
    repeat (RETURN_WAIT)
      @(negedge ring_clk);
    if (returned.size() != configuration_frames)
      problems = {problems, $sformatf("; %0d of %0d configuration frames returned", returned.size(),
                                      configuration_frames)};
    foreach (returned[index])
      if (returned[index][17:16] != 2'b10)
        problems = {problems, $sformatf("; configuration frame %0d returned %08h", index, returned[index])};
    words.delete();
    word_edges.delete();
    unknown_outputs = 0;

    // events at every second edge from an odd one, block 1 LAG edges behind block 0
    first_edge = core_edge + 10;
    if (first_edge % 2 == 0)
      first_edge += 1;
    while (core_edge < first_edge - 1)
      @(negedge core_clk);
    for (int edge_number = first_edge; edge_number <= first_edge + 2 * EVENTS + LAG; edge_number++) begin
      automatic int offset0 = edge_number - first_edge;
      automatic int offset1 = offset0 - LAG;

      blk0_valid = offset0 % 2 == 0 && offset0 / 2 < EVENTS;
      blk0_amp = {4{AMPLITUDE}};
      blk0_time = FIRST_TIME + edge_number;
      blk1_valid = offset1 >= 0 && offset1 % 2 == 0 && offset1 / 2 < EVENTS;
      blk1_amp = {4{AMPLITUDE}};
      blk1_time = FIRST_TIME + edge_number;
      @(negedge core_clk);
    end
    blk0_valid = 1'b0;
    blk1_valid = 1'b0;
    repeat (SETTLE_CYCLES)
      @(negedge core_clk);

    check_words();
    for (int block = 0; block < 2; block++) begin
      read_register(block ? REG_OVF1 : REG_OVF0, ovf[block], acknowledged);
      if (!acknowledged)
        problems = {problems, $sformatf("; read of OVF%0d not acknowledged", block)};
    end

    if (lost != 0)
      problems = {problems, $sformatf("; %0d of %0d events lost, OVF0 %0d, OVF1 %0d", lost, 2 * EVENTS,
                                      ovf[0], ovf[1])};
    else if (ovf[0] != 0 || ovf[1] != 0)
      problems = {problems, $sformatf("; OVF0 %0d, OVF1 %0d with every event delivered", ovf[0], ovf[1])};
    if (idle != 0)
      problems = {problems, $sformatf("; %0d idle cycles in the %0d from cycle %0d after the first word to the last, %.3f words a cycle",
                                      idle, window_cycles, START_CYCLES, real'(window_words) / window_cycles)};
    if (wrong != 0)
      problems = {problems, $sformatf("; %0d words that fit no event", wrong)};
    if (unknown_outputs != 0)
      problems = {problems, $sformatf("; output unknown at %0d edges", unknown_outputs)};

    failed = problems != "";
    if (failed)
      $display("LANE RATE FAIL: %s: %s", name, problems.substr(2, problems.len() - 1));
    else if (window_cycles == 0)
      $display("  %s: %0d words, none lost, OVF 0, the last word within the start", name, words.size());
    else
      $display("  %s: %0d words, none lost, OVF 0, one word a cycle over the last %0d cycles", name, words.size(),
               window_cycles);
    done = 1'b1;
  end

endmodule

module lane_rate_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.7;
  localparam int CASES = 7;

  logic core_clk;
  logic ring_clk;
  bit [CASES-1:0] done;
  bit [CASES-1:0] failed;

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

  // long bursts, then bursts as long as the first loss at each depth before the repair
  lane_rate_case #(.AT_TOP(1'b0), .DEPTH(2), .EVENTS(1500), .LAG(0))
    u_long (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[0]), .failed(failed[0]));
  lane_rate_case #(.AT_TOP(1'b0), .DEPTH(2), .EVENTS(1500), .LAG(1))
    u_long_lag (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[1]), .failed(failed[1]));
  lane_rate_case #(.AT_TOP(1'b1), .DEPTH(8), .EVENTS(750), .LAG(0))
    u_top (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[2]), .failed(failed[2]));
  lane_rate_case #(.AT_TOP(1'b1), .DEPTH(8), .EVENTS(1500), .LAG(0))
    u_top_long (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[6]), .failed(failed[6]));
  lane_rate_case #(.AT_TOP(1'b0), .DEPTH(2), .EVENTS(16), .LAG(0))
    u_short2 (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[3]), .failed(failed[3]));
  lane_rate_case #(.AT_TOP(1'b0), .DEPTH(4), .EVENTS(32), .LAG(0))
    u_short4 (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[4]), .failed(failed[4]));
  lane_rate_case #(.AT_TOP(1'b0), .DEPTH(8), .EVENTS(64), .LAG(0))
    u_short8 (.core_clk(core_clk), .ring_clk(ring_clk), .done(done[5]), .failed(failed[5]));

  initial begin
    fork
      begin
        #1ms;
        $display("LANE RATE FAIL: watchdog at %0t, cases done %b", $time, done);
        $finish;
      end
    join_none

    wait (&done);
    if (|failed)
      $display("LANE RATE FAIL: %0d of %0d cases", $countones(failed), CASES);
    else
      $display("LANE RATE PASS: %0d cases, one word a cycle and no event lost", CASES);
    $finish;
  end

endmodule
