// Oldest-first merge of the two block streams
module pair_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in0_valid,
  output wire        in0_ready,
  input  wire [63:0] in0_word,
  input  wire        in1_valid,
  output wire        in1_ready,
  input  wire [63:0] in1_word,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [63:0] out_word
);

  reg        valid_q;
  reg [63:0] word_q;
  wire       word_clk;

  // Block 1 goes first only when its time is strictly older, (t1 - t0) mod 2^32 >= 2^31.
  wire [31:0] time_difference = in1_word[31:0] - in0_word[31:0];
  wire        pick1 = ~in0_valid | time_difference[31];
  wire        load = ~valid_q | out_ready;
  wire        take = load & (in0_valid | in1_valid);

  assign in0_ready = load & ~(in1_valid & pick1);
  assign in1_ready = load & pick1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= in0_valid | in1_valid;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word_q <= (in1_valid & pick1) ? in1_word : in0_word;
  end

  assign out_valid = valid_q;
  assign out_word = word_q;

endmodule
