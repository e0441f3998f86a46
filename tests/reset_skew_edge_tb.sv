// Reset skew at one ring or core edge of node 0, node 4 or the singles port, on the skew copy of the design
`timescale 1ns/1ps

module reset_skew_edge_tb;
  import sdf_model_pkg::*;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 10.0;
`ifdef RESET_SKEW_TOP
  localparam bit [2:0] NODE = 3'd4;
  localparam int RETURN_WAIT = 120;
  localparam real NODE_DELAY = RING_PERIOD;
`else
  localparam bit [2:0] NODE = 3'd0;
  localparam int RETURN_WAIT = 60;
  localparam real NODE_DELAY = 0.0;
`endif

  // 851 ring cycles are exactly 4000 core cycles. Every ring trial starts on a multiple of that, so the core
  // edges around each ring edge are the same in every trial.
  localparam int SLOT_EDGES = 851;

  // early falls and pin lags
  // Offsets end in a quarter nanosecond, so that no fall meets an edge of either clock.
  localparam real RING_FIRST_OFFSET = -20.25;
  localparam real RING_LAST_OFFSET = 2.25;
  localparam real RING_STEP = 0.5;
  localparam int RING_LAG_COUNT = 4;
  localparam real RING_LAGS [RING_LAG_COUNT] = '{0.5, 9.5, 19.5, 39.5};
  localparam real CORE_FIRST_OFFSET = -8.25;
  localparam real CORE_LAST_OFFSET = 17.25;
  localparam real CORE_STEP = 0.5;
  localparam int CORE_LAG_COUNT = 3;
  localparam real CORE_LAGS [CORE_LAG_COUNT] = '{0.5, 4.5, 8.25};

  // ring reset cases
  localparam bit [4:0] REG_SRAM_WDATA2 = 5'h12;
  localparam bit [15:0] WDATA_OLD = 16'h67F2;
  localparam bit [15:0] WDATA_NEW = 16'hBAAF;
  localparam bit [10:0] TABLE_WORD = 11'h230;
  localparam bit [10:0] READ_WORD = 11'h233;
  localparam bit [63:0] OLD_DATA = 64'h1111_2222_3333_4444;
  localparam bit [63:0] NEW_DATA = 64'hAAAA_BBBB_CCCC_DDDD;
  localparam bit [63:0] READ_DATA = 64'h5555_6666_7777_8888;
  localparam bit [15:0] EPOCH_OLD = 16'h0105;
  localparam bit [15:0] EPOCH_NEW = 16'h0013;

  // refuse case
  localparam bit [15:0] EPOCH_HELD = 16'h0107;
  localparam bit [15:0] EPOCH_WRITTEN = 16'h0013;

  // feeder case, S 4 with markers disabled
  // One event per core cycle over the eight blocks keeps the pipeline behind the port full.
  localparam bit [15:0] EPOCH_FEEDER = 16'h0001;
  localparam int FEEDER_SHIFT = 4;
  localparam int TRAFFIC_EDGE = 600;
  localparam int FALL_EDGE = TRAFFIC_EDGE + 160;
  localparam int EVENT_SPACING = 8;
  localparam int FEEDER_RESET_EDGES = 30;
  localparam int SETTLE_EDGES = 60;
  localparam int FLOOD_WORD = 8 * 20 + 2;
  localparam int CRYSTAL = 5;
  localparam int TRAFFIC_SEED = 11;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic skew_early_n;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_data;
  wire ring_out_frame;
  logic blk_valid [NUM_BLOCKS];
  logic [47:0] blk_amp [NUM_BLOCKS];
  logic [31:0] blk_time [NUM_BLOCKS];
  wire singles_valid;
  wire [63:0] singles_data;
  wire [8:0] scan_out;
  wire west_data;
  wire west_frame;
  wire [3:0] lane_valid;
  wire [255:0] lane_data;

`ifdef RESET_SKEW_TOP
  sdf_top u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .blk0_valid     (blk_valid[0]),
    .blk0_amp       (blk_amp[0]),
    .blk0_time      (blk_time[0]),
    .blk1_valid     (blk_valid[1]),
    .blk1_amp       (blk_amp[1]),
    .blk1_time      (blk_time[1]),
    .blk2_valid     (blk_valid[2]),
    .blk2_amp       (blk_amp[2]),
    .blk2_time      (blk_time[2]),
    .blk3_valid     (blk_valid[3]),
    .blk3_amp       (blk_amp[3]),
    .blk3_time      (blk_time[3]),
    .blk4_valid     (blk_valid[4]),
    .blk4_amp       (blk_amp[4]),
    .blk4_time      (blk_time[4]),
    .blk5_valid     (blk_valid[5]),
    .blk5_amp       (blk_amp[5]),
    .blk5_time      (blk_time[5]),
    .blk6_valid     (blk_valid[6]),
    .blk6_amp       (blk_amp[6]),
    .blk6_time      (blk_time[6]),
    .blk7_valid     (blk_valid[7]),
    .blk7_amp       (blk_amp[7]),
    .blk7_time      (blk_time[7]),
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

  // feeder's marker_due in the flattened copy
  wire marker_due = u_dut.\u_feeder.marker_due ;

`else
  // ring turned round at the west edge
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

  assign singles_valid = 1'b0;
  assign singles_data = 64'd0;
  wire marker_due = 1'b0;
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

  // Frames are driven at falling edges. The two flags stand for an upstream register that the reset has
  // cleared, and hold the input low until the frame ends.
  bit data_cleared;
  bit frame_cleared;

  task automatic send_frame(input bit [31:0] frame);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame = ~frame_cleared;
      ring_in_data = frame[bit_index] & ~data_cleared;
    end
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    end
    data_cleared = 1'b0;
    frame_cleared = 1'b0;
  endtask

  task automatic send_and_wait(input bit [31:0] frame, output bit [31:0] answer, output bit seen);
    returned.delete();
    send_frame(frame);
    for (int cycle = 0; cycle < RETURN_WAIT && returned.size() == 0; cycle++)
      @(negedge ring_clk);
    seen = returned.size() != 0;
    answer = seen ? returned[0] : 32'd0;
  endtask

  // one frame, returned with ACK and no REFUSED
  task automatic node_access(input bit [2:0] node, input bit [4:0] register, input bit write, input bit [15:0] data,
                             output bit [15:0] value, inout string problems);
    bit [31:0] frame;
    bit [31:0] answer;
    bit seen;
    frame = {node, register, write, 7'd0, data};
    send_and_wait(frame, answer, seen);
    if (!seen || answer[17:16] != 2'b10)
      problems = {problems, $sformatf("\n  frame %08h returned %s", frame, seen ? $sformatf("%08h", answer) : "nothing")};
    value = answer[15:0];
  endtask

  task automatic write_register(input bit [4:0] register, input bit [15:0] data, inout string problems);
    bit [15:0] value;
    node_access(NODE, register, 1'b1, data, value, problems);
  endtask

  task automatic read_register(input bit [4:0] register, output bit [15:0] value, inout string problems);
    node_access(NODE, register, 1'b0, 16'h0000, value, problems);
  endtask

  task automatic read_block(input bit [4:0] first, output bit [63:0] data, inout string problems);
    for (int half = 0; half < 4; half++)
      read_register(first + 5'(half), data[16 * half +: 16], problems);
  endtask

  task automatic write_word(input bit [10:0] address, input bit [63:0] data, inout string problems);
    write_register(REG_SRAM_ADDR, {5'd0, address}, problems);
    for (int half = 0; half < 4; half++)
      write_register(REG_SRAM_WDATA + 5'(half), data[16 * half +: 16], problems);
    write_register(REG_SRAM_CMD, 16'h0001, problems);
  endtask

  task automatic read_word(input bit [10:0] address, output bit [63:0] data, inout string problems);
    write_register(REG_SRAM_ADDR, {5'd0, address}, problems);
    write_register(REG_SRAM_CMD, 16'h0000, problems);
    read_block(REG_SRAM_RDATA, data, problems);
  endtask

  // both resets at the first ring edge of the next slot
  task automatic reset_both();
    int start;
    start = (ring_edge / SLOT_EDGES + 1) * SLOT_EDGES;
    wait_ring(start);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(start + 6);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ring(start + 12);
  endtask

  // skewed frame, both resets rising together
  typedef enum int {UPSTREAM_KEPT, UPSTREAM_DATA, UPSTREAM_BOTH} upstream_e;

  task automatic skewed_frame(input bit [31:0] frame, input int edge_bit, input bit ring_reset, input real offset_ns,
                              input real lag_ns, input int hold_cycles, input upstream_e upstream);
    fork
      send_frame(frame);
      begin
        realtime edge_time;
        @(negedge ring_clk);
        edge_time = $realtime + RING_PERIOD / 2 + (31 - edge_bit) * RING_PERIOD + NODE_DELAY;
        #(edge_time + offset_ns - $realtime);
        skew_early_n = 1'b0;
        if (upstream != UPSTREAM_KEPT) begin
          data_cleared = 1'b1;
          ring_in_data = 1'b0;
        end
        if (upstream == UPSTREAM_BOTH) begin
          frame_cleared = 1'b1;
          ring_in_frame = 1'b0;
        end
        #(lag_ns);
        if (ring_reset)
          ring_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        #(hold_cycles * RING_PERIOD);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        skew_early_n = 1'b1;
      end
    join
  endtask

  // SRAM_WDATA2 write at bit 0
  task automatic wdata_trial(input real offset_ns, input real lag_ns, input int hold_cycles, output string outcome,
                             output string problems);
    bit [15:0] value;

    problems = "";
    outcome = "";
    reset_both();
    write_register(REG_SRAM_WDATA2, WDATA_OLD, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      return;
    end

    skewed_frame(frame_of(REG_SRAM_WDATA2, 1'b1, WDATA_NEW), 0, 1'b1, offset_ns, lag_ns, hold_cycles, UPSTREAM_KEPT);
    wait_ring(ring_edge + 8);
    read_register(REG_SRAM_WDATA2, value, problems);
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      return;
    end
    outcome = value == WDATA_NEW ? "whole" : value == WDATA_OLD ? "not at all" : "";
    if (outcome == "")
      problems = $sformatf(": SRAM_WDATA2 %04h", value);
  endtask

  // SRAM_CMD write at bit 0
  // Words are reloaded after a failing trial in a slot of their own, so that every command frame meets the
  // core clock at the same phase.
  bit reload;

  task automatic command_trial(input real offset_ns, input real lag_ns, input int hold_cycles,
                               input upstream_e upstream, output string outcome, output string problems);
    bit [15:0] address;
    bit [63:0] read_data;
    bit [63:0] word;

    problems = "";
    outcome = "";
    if (reload) begin
      reset_both();
      write_word(READ_WORD, READ_DATA, problems);
      reload = 1'b0;
    end
    reset_both();
    write_word(TABLE_WORD, OLD_DATA, problems);
    read_word(READ_WORD, read_data, problems);
    write_register(REG_SRAM_ADDR, {5'd0, TABLE_WORD}, problems);
    for (int half = 0; half < 4; half++)
      write_register(REG_SRAM_WDATA + 5'(half), NEW_DATA[16 * half +: 16], problems);
    if (problems != "" || read_data != READ_DATA) begin
      problems = {"\n  set-up failed", problems};
      reload = 1'b1;
      return;
    end

    skewed_frame(frame_of(REG_SRAM_CMD, 1'b1, 16'h0001), 0, 1'b1, offset_ns, lag_ns, hold_cycles, upstream);
    wait_ring(ring_edge + 8);
    read_register(REG_SRAM_ADDR, address, problems);
    read_block(REG_SRAM_RDATA, read_data, problems);
    read_word(TABLE_WORD, word, problems);
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      reload = 1'b1;
      return;
    end

    if (address == {5'd0, TABLE_WORD} + 16'd1 && word == NEW_DATA && read_data == READ_DATA)
      outcome = "whole";
    if (address == {5'd0, TABLE_WORD} && word == OLD_DATA && read_data == READ_DATA)
      outcome = "not at all";
    if (outcome == "") begin
      problems = $sformatf(": SRAM_ADDR %03h, word %03h %s, SRAM_RDATA %s", address, TABLE_WORD,
                           word == OLD_DATA ? "unchanged" : word == NEW_DATA ? "written" : $sformatf("%016h", word),
                           read_data == READ_DATA ? "unchanged" : $sformatf("%016h", read_data));
      reload = 1'b1;
    end
  endtask

  // EPOCH write at bit 0
  task automatic epoch_trial(input real offset_ns, input real lag_ns, input int hold_cycles, output string outcome,
                             output string problems);
    bit [15:0] epoch;

    problems = "";
    outcome = "";
    reset_both();
    write_register(REG_EPOCH, EPOCH_OLD, problems);
    if (problems != "") begin
      problems = {"\n  set-up failed", problems};
      return;
    end

    skewed_frame(frame_of(REG_EPOCH, 1'b1, EPOCH_NEW), 0, 1'b1, offset_ns, lag_ns, hold_cycles, UPSTREAM_KEPT);
    wait_ring(ring_edge + 8);
    read_register(REG_EPOCH, epoch, problems);
    if (problems != "") begin
      problems = {"\n  read-back failed", problems};
      return;
    end
    outcome = epoch == EPOCH_NEW ? "whole" : epoch == EPOCH_OLD ? "not at all" : "";
    if (outcome == "")
      problems = $sformatf(": EPOCH %04h", epoch);
  endtask

  // EPOCH access at bit 23
  // The STATUS read leaves 0 in the answer register, so an answer that the reset left behind reads as 0.
  // A write cannot finish before bit 0, so every write here must come back with LOST set.
  task automatic refuse_trial(input bit write, input real offset_ns, input real lag_ns, input int hold_cycles,
                              output string outcome, output string problems);
    bit [15:0] status;
    bit [15:0] epoch;
    bit [31:0] answer;
    bit seen;
    bit lost;

    problems = "";
    outcome = "";
    reset_both();
    write_register(REG_EPOCH, EPOCH_HELD, problems);
    read_register(REG_STATUS, status, problems);
    if (problems != "" || status != 16'd0) begin
      problems = {$sformatf("\n  set-up failed, STATUS %04h", status), problems};
      return;
    end

    returned.delete();
    skewed_frame(frame_of(REG_EPOCH, write, write ? EPOCH_WRITTEN : 16'h0000), 23, 1'b0, offset_ns, lag_ns,
                 hold_cycles, UPSTREAM_KEPT);
    for (int cycle = 0; cycle < RETURN_WAIT && returned.size() == 0; cycle++)
      @(negedge ring_clk);
    seen = returned.size() != 0;
    answer = seen ? returned[0] : 32'd0;
    wait_ring(ring_edge + 8);
    read_register(REG_STATUS, status, problems);
    read_register(REG_EPOCH, epoch, problems);
    if (problems != "" || status[1]) begin
      problems = {$sformatf("\n  read-back failed, STATUS %04h", status), problems};
      return;
    end

    lost = status[0];
    if (!seen)
      problems = ": nothing returned";
    else if (!answer[17])
      problems = $sformatf(": returned %08h without ACK", answer);
    else if (write) begin
      outcome = answer[16] ? "refused" : "cut";
      if (!lost || epoch != EPOCH_RESET)
        problems = $sformatf(": returned %08h, LOST %0d, EPOCH %04h", answer, lost, epoch);
    end else begin
      if (answer[16] && answer[15:0] == 16'd0 && lost)
        outcome = "refused";
      else if (!answer[16] && answer[15:0] == EPOCH_HELD && !lost)
        outcome = "untouched";
      else
        problems = $sformatf(": returned %08h, LOST %0d", answer, lost);
    end
  endtask

  // block memories and expected singles
  block_map maps [NUM_BLOCKS];
  int core_edge;
  bit traffic_on;
  bit watching;
  bit [63:0] expected [$];
  bit [63:0] delivered_words [$];
  int delivered_edges [$];

  always @(posedge core_clk) begin
    core_edge += 1;
    if (watching && singles_valid !== 1'b0) begin
      delivered_words.push_back(singles_valid === 1'b1 ? singles_data : 64'hxxxx_xxxx_xxxx_xxxx);
      delivered_edges.push_back(core_edge);
    end
  end

  // single word as the interface page gives it
  function automatic bit [63:0] expected_single(input int block, input event_result_t result);
    bit [31:0] field;
    field = result.time_corrected >> FEEDER_SHIFT;
    return {1'b0, 3'(block), result.crystal, field[5:0], result.energy, result.time_corrected};
  endfunction

  task automatic load_tables(inout string problems);
    bit [15:0] value;
    for (int block = 0; block < NUM_BLOCKS; block++) begin
      maps[block] = new();
      maps[block].write_word(0, FLOOD_WORD, {8{8'(CRYSTAL)}});
      maps[block].write_word(1, CRYSTAL, make_crystal_word(16'h1000, 16'h0000, 16'h0000, 16'hFFFF));
      for (int is_table = 0; is_table < 2; is_table++) begin
        int unsigned word;
        bit [63:0] data;
        word = is_table ? CRYSTAL : FLOOD_WORD;
        data = is_table ? maps[block].crystal_word[CRYSTAL] : maps[block].flood[FLOOD_WORD];
        node_access(3'(block / 2), REG_SRAM_ADDR, 1'b1, sram_address(block % 2, is_table, word), value, problems);
        for (int half = 0; half < 4; half++)
          node_access(3'(block / 2), REG_SRAM_WDATA + half, 1'b1, data[16 * half +: 16], value, problems);
        node_access(3'(block / 2), REG_SRAM_CMD, 1'b1, 16'h0001, value, problems);
      end
    end
  endtask

  task automatic drive_traffic();
    random_source random;
    bit [11:0] baseline [4];
    bit [47:0] amplitudes;
    bit [31:0] stamp;
    event_result_t result;

    random = new(TRAFFIC_SEED);
    for (int corner = 0; corner < 4; corner++)
      baseline[corner] = 12'd0;
    while (traffic_on) begin
      @(negedge core_clk);
      for (int block = 0; block < NUM_BLOCKS; block++) begin
        blk_valid[block] = 1'b0;
        if (!traffic_on || core_edge < TRAFFIC_EDGE || (core_edge + 3 * block) % EVENT_SPACING != 0)
          continue;
        void'(aim_event(random, baseline, 16 + random.below(8), 20, 1000 + random.below(2000), amplitudes));
        stamp = 32'h0040_0000 + 32'(8 * core_edge + block);
        result = decode_event(maps[block], amplitudes, stamp);
        if (result.kind != RESULT_SINGLE)
          continue;
        expected.push_back(expected_single(block, result));
        blk_valid[block] = 1'b1;
        blk_amp[block] = amplitudes;
        blk_time[block] = stamp;
      end
    end
    for (int block = 0; block < NUM_BLOCKS; block++)
      blk_valid[block] = 1'b0;
  endtask

  // core reset near a core edge under traffic
  task automatic feeder_trial(input real offset_ns, input real lag_ns, output string outcome, output string problems);
    bit [15:0] value;
    realtime fall_time;
    int fall_edge;
    int late_count;
    bit due;
    int found;

    problems = "";
    outcome = "";
    expected.delete();
    delivered_words.delete();
    delivered_edges.delete();

    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (FEEDER_RESET_EDGES)
      @(negedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_edge = 0;
    watching = 1'b1;
    wait_ring(ring_edge + 8);
    write_register(REG_EPOCH, EPOCH_FEEDER, problems);
    if (problems != "" || core_edge >= TRAFFIC_EDGE) begin
      problems = {$sformatf("\n  set-up failed at core edge %0d", core_edge), problems};
      watching = 1'b0;
      return;
    end

    traffic_on = 1'b1;
    fork
      drive_traffic();
      begin
        while (core_edge < FALL_EDGE - 2)
          @(negedge core_clk);
        #(1.5 * CORE_PERIOD + offset_ns);
        skew_early_n = 1'b0;
        fall_time = $realtime;
        fall_edge = core_edge;
        due = marker_due === 1'b1;
        traffic_on = 1'b0;
        #(lag_ns);
        core_rst_n = 1'b0;
        repeat (FEEDER_RESET_EDGES)
          @(negedge core_clk);
        core_rst_n = 1'b1;
        skew_early_n = 1'b1;
        repeat (SETTLE_EDGES)
          @(negedge core_clk);
      end
    join
    watching = 1'b0;

    if (!due) begin
      problems = "\n  no marker was due at the fall";
      return;
    end
    late_count = 0;
    foreach (delivered_words[index]) begin
      string when;
      when = delivered_edges[index] > fall_edge ? $sformatf("core edge %0d after the fall", delivered_edges[index] - fall_edge)
                                                : "before the fall";
      if (delivered_edges[index] > fall_edge)
        late_count += 1;
      if ($isunknown(delivered_words[index])) begin
        problems = {problems, $sformatf("\n  unknown word at %s", when)};
        continue;
      end
      if (delivered_words[index][63]) begin
        problems = {problems, $sformatf("\n  marker %016h at %s", delivered_words[index], when)};
        continue;
      end
      found = -1;
      foreach (expected[candidate])
        if (expected[candidate] == delivered_words[index]) begin
          found = candidate;
          break;
        end
      if (found < 0)
        problems = {problems, $sformatf("\n  single %016h at %s was not sent or was delivered before",
                                        delivered_words[index], when)};
      else
        expected.delete(found);
    end
    if (problems != "")
      problems = {$sformatf(": %0d words, %0d of them after the fall", delivered_words.size(), late_count), problems};
    else
      outcome = late_count != 0 ? "moved" : "none moved";
  endtask

  initial begin
    string which;
    string label;
    bit top_level;
    bit ring_domain;
    bit upstream_async;
    real first_offset;
    real last_offset;
    real step;
    int lag_count;
    real lags [$];
    int variants;
    int failures;
    int trials;
    real first_failing;
    real last_failing;
    string first_problem;
    string outcome;
    string problems;
    int outcomes [string];
    string summary;

`ifdef RESET_SKEW_TOP
    top_level = 1'b1;
`else
    top_level = 1'b0;
`endif
    if (!$value$plusargs("case=%s", which))
      which = "";
    label = {"RESET SKEW ", which.toupper()};
    upstream_async = $test$plusargs("upstream_async");

    ring_edge = 0;
    shift_count = 0;
    core_edge = 0;
    watching = 1'b0;
    traffic_on = 1'b0;
    reload = 1'b1;
    data_cleared = 1'b0;
    frame_cleared = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    skew_early_n = 1'b1;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;
    for (int block = 0; block < NUM_BLOCKS; block++) begin
      blk_valid[block] = 1'b0;
      blk_amp[block] = 48'd0;
      blk_time[block] = 32'd0;
    end

    if (!(which == "ring-bit0" && !top_level) && !(which inside {"top-bit0", "refuse", "feeder"} && top_level)) begin
      $display("%s FAIL: no such case for this design, +case=ring-bit0 with sdf_part or top-bit0, refuse or feeder with sdf_top",
               label);
      $finish;
    end

    fork
      begin
        #400ms;
        $display("%s FAIL: watchdog at %0t", label, $time);
        $finish;
      end
    join_none

    ring_domain = which != "feeder";
    first_offset = ring_domain ? RING_FIRST_OFFSET : CORE_FIRST_OFFSET;
    last_offset = ring_domain ? RING_LAST_OFFSET : CORE_LAST_OFFSET;
    step = ring_domain ? RING_STEP : CORE_STEP;
    if (ring_domain)
      foreach (RING_LAGS[index])
        lags.push_back(RING_LAGS[index]);
    else
      foreach (CORE_LAGS[index])
        lags.push_back(CORE_LAGS[index]);
    variants = which inside {"ring-bit0", "refuse"} ? 2 : 1;

    if (which == "feeder") begin
      reset_both();
      problems = "";
      load_tables(problems);
      if (problems != "") begin
        $display("%s FAIL: the tables did not load%s", label, problems);
        $finish;
      end
    end

    failures = 0;
    trials = 0;
    for (real offset = first_offset; offset <= last_offset + step / 2; offset += step) begin
      foreach (lags[lag]) begin
        for (int variant = 0; variant < variants; variant++) begin
          int hold_cycles;
          string name;
          hold_cycles = 4 + trials % 5;
          case (which)
            "ring-bit0":
              if (variant == 0) begin
                name = "SRAM_WDATA2 write";
                wdata_trial(offset, lags[lag], hold_cycles, outcome, problems);
              end else begin
                name = upstream_async ? "SRAM_CMD write, upstream data cleared" : "SRAM_CMD write, upstream cleared";
                command_trial(offset, lags[lag], hold_cycles, upstream_async ? UPSTREAM_DATA : UPSTREAM_BOTH,
                              outcome, problems);
              end
            "top-bit0": begin
              name = "EPOCH write";
              epoch_trial(offset, lags[lag], hold_cycles, outcome, problems);
            end
            "refuse": begin
              name = variant ? "EPOCH write" : "EPOCH read";
              refuse_trial(variant, offset, lags[lag], hold_cycles, outcome, problems);
            end
            default: begin
              name = "singles";
              feeder_trial(offset, lags[lag], outcome, problems);
            end
          endcase
          trials += 1;
          if (problems == "") begin
            outcomes[{name, ": ", outcome}] += 1;
            continue;
          end
          outcomes[{name, ": failed"}] += 1;
          if (failures == 0) begin
            first_failing = offset;
            first_problem = $sformatf("%s, early fall %.2f ns from the edge, pin %.2f ns later%s%s", name, offset,
                                      lags[lag], ring_domain ? $sformatf(", %0d ring cycles low", hold_cycles) : "",
                                      problems);
          end
          last_failing = offset;
          failures += 1;
        end
      end
    end

    summary = "";
    foreach (outcomes[key])
      summary = {summary, $sformatf(", %s %0d", key, outcomes[key])};
    if (failures != 0) begin
      $display("%s first failing trial: %s", label, first_problem);
      $display("%s FAIL: %0d of %0d trials, early falls from %.2f to %.2f ns%s", label, failures, trials, first_failing,
               last_failing, summary);
    end else
      $display("%s PASS: %0d trials, early falls %.2f to %.2f ns from the edge in steps of %.2f ns, pin %.2f to %.2f ns later%s",
               label, trials, first_offset, last_offset, step, lags[0], lags[lags.size() - 1], summary);
    $finish;
  end

endmodule
