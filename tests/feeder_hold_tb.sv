// Feeder registers behind their clock gates, held against the values that release 1.1 loaded every cycle
`timescale 1ns/1ps

module feeder_hold_tb;

  localparam real PERIOD = 8.51;
  localparam int CYCLES = 150000;
  localparam int SEED = 7;

  // A run that meets fewer events than these proves too little, and fails.
  localparam int MIN_SHIFT_CHANGES = 40;
  localparam int MIN_SHIFTS_UNDER_LOAD = 10;
  localparam int MIN_WRAPS = 200;
  localparam int MIN_UPDATES = 2000;
  localparam int MIN_RESETS = 4;

  logic clk;
  logic reset_in;
  logic [4:0] epoch_shift;
  logic marker_enable;
  logic in_valid;
  logic [63:0] in_data;
  logic singles_ready;
  wire in_ready;
  wire singles_valid;
  wire [63:0] singles_data;
  wire [7:0] single_sent;

  // reset synchronizer and synchronous reset copy, as the top builds them
  logic [1:0] reset_stages;
  logic [1:0] srst_stages;
  wire rst_n = reset_stages[1];
  wire srst_n = srst_stages[1];

  always @(posedge clk or negedge reset_in)
    if (!reset_in)
      reset_stages <= 2'b00;
    else
      reset_stages <= {reset_stages[0], 1'b1};

  always @(posedge clk)
    srst_stages <= {srst_stages[0], reset_in};

  coinc_feeder dut (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_en       (1'b0),
    .epoch_shift   (epoch_shift),
    .marker_enable (marker_enable),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .singles_valid (singles_valid),
    .singles_data  (singles_data),
    .singles_ready (singles_ready),
    .single_sent   (single_sent)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // what release 1.1 loaded at every edge
  wire [4:0]  release_shift = dut.next_shift;
  wire [4:0]  release_field_width = 5'd0 - dut.next_shift;
  wire [27:0] release_field_mask = 28'hFFF_FFFF << (dut.next_shift - 5'd4);
  wire [31:0] release_wrap_base = {1'b0, dut.wraps} << dut.field_width;
  wire [31:0] release_wrap_next = {1'b0, dut.wraps_plus} << dut.field_width;

  // A closed gate must hold exactly what release 1.1 would have loaded at that edge.
  int edges;
  int shift_misses;
  int wrap_misses;
  int shift_changes;
  int shifts_under_load;
  int wrap_base_loads;
  int wraps;
  int updates;

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      edges += 1;

      if (dut.u_shift_gate.enable !== 1'b1) begin
        if (release_shift !== dut.shift || release_field_width !== dut.field_width
            || release_field_mask !== dut.field_mask) begin
          shift_misses += 1;
          if (shift_misses <= 4)
            $display("FEEDER HOLD FAIL: edge %0d, shift gate closed: shift %0d, field_width %0d, field_mask %07h held where release 1.1 loads %0d, %0d, %07h",
                     edges, dut.shift, dut.field_width, dut.field_mask, release_shift, release_field_width,
                     release_field_mask);
        end
      end else
        shift_changes += 1;

      if (dut.u_wrap_base_gate.enable !== 1'b1) begin
        if (release_wrap_base !== dut.wrap_base || release_wrap_next !== dut.wrap_next) begin
          wrap_misses += 1;
          if (wrap_misses <= 4)
            $display("FEEDER HOLD FAIL: edge %0d, wrap_base gate closed: wrap_base %08h, wrap_next %08h held where release 1.1 loads %08h, %08h",
                     edges, dut.wrap_base, dut.wrap_next, release_wrap_base, release_wrap_next);
        end
      end else
        wrap_base_loads += 1;

      if (dut.realign === 1'b1 && dut.check_valid === 1'b1)
        shifts_under_load += 1;
      if (dut.u_wraps_gate.enable === 1'b1)
        wraps += 1;
      if (dut.u_marker_gate.enable === 1'b1)
        updates += 1;
    end

  // Singles with timestamps that mostly move on, by up to an eighth of the 2^32 range so that the epoch
  // field wraps often at every S, and now and then a single from an older epoch.
  bit [31:0] time_now;

  function automatic bit [63:0] next_single();
    case ($urandom_range(0, 7))
      0: time_now -= $urandom_range(0, 32'h0010_0000);
      1, 2: time_now += $urandom_range(0, 32'h0000_1000);
      default: time_now += $urandom_range(0, 32'h2000_0000);
    endcase
    return {1'b0, 3'($urandom_range(0, 7)), 6'($urandom_range(0, 63)), 6'd0, 16'($urandom()), time_now};
  endfunction

  int load;
  int resets;
  int next_change;
  int next_reset;

  initial begin
    void'($urandom(SEED));
    reset_in = 1'b0;
    epoch_shift = 5'd24;
    marker_enable = 1'b1;
    in_valid = 1'b0;
    in_data = 64'd0;
    singles_ready = 1'b1;
    load = 50;
    next_change = 500;
    next_reset = 30000;
    repeat (4)
      @(posedge clk);
    #1;
    reset_in = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      in_valid = $urandom_range(0, 99) < load;
      in_data = in_valid ? next_single() : 64'($urandom());
      singles_ready = $urandom_range(0, 99) < 80;

      // S from 0 to 31, below 4 taken as 4, so the field width runs from 1 to 28 bits
      if (cycle == next_change) begin
        epoch_shift = 5'($urandom_range(0, 31));
        load = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 95);
        next_change += $urandom_range(200, 3000);
      end
      if ($urandom_range(0, 4999) == 0)
        marker_enable = ~marker_enable;

      // a core reset that falls between edges
      if (cycle == next_reset) begin
        #($urandom_range(1, 6));
        reset_in = 1'b0;
        resets += 1;
        repeat ($urandom_range(3, 6))
          @(posedge clk);
        #1;
        reset_in = 1'b1;
        next_reset += $urandom_range(20000, 40000);
      end
    end

    $display("FIGURE edges %0d", edges);
    $display("FIGURE shift_changes %0d", shift_changes);
    $display("FIGURE shifts_under_load %0d", shifts_under_load);
    $display("FIGURE wraps %0d", wraps);
    $display("FIGURE updates %0d", updates);
    $display("FIGURE wrap_base_loads %0d", wrap_base_loads);
    $display("FIGURE resets %0d", resets);
    if (shift_misses != 0 || wrap_misses != 0)
      $display("FEEDER HOLD FAIL: %0d edges with a wrong shift group, %0d with a wrong wrap_base group", shift_misses,
               wrap_misses);
    else if (shift_changes < MIN_SHIFT_CHANGES || shifts_under_load < MIN_SHIFTS_UNDER_LOAD || wraps < MIN_WRAPS
             || updates < MIN_UPDATES || resets < MIN_RESETS)
      $display("FEEDER HOLD FAIL: too little met: %0d changes of S (%0d under load), %0d wraps, %0d updates, %0d resets",
               shift_changes, shifts_under_load, wraps, updates, resets);
    else
      $display("FEEDER HOLD PASS: %0d edges, %0d changes of S (%0d with a single waiting), %0d wraps, %0d marker updates, %0d core resets",
               edges, shift_changes, shifts_under_load, wraps, updates, resets);
    $finish;
  end

endmodule
