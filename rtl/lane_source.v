// Partition lane output with its credit counter
module lane_source #(
  parameter LANE_CREDITS = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [63:0] in_word,
  output wire        lane_valid,
  output wire [63:0] lane_data,
  input  wire        credit_in
);

  reg  [3:0]  credits;
  reg         valid_q;
  reg  [63:0] data_q;
  wire        data_clk;

  wire has_credit = credits != 4'd0;
  wire send = in_valid & has_credit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= LANE_CREDITS;
      valid_q <= 1'b0;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, credit_in};
      valid_q <= send;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= in_word;
  end

  assign in_ready = has_credit;
  assign lane_valid = valid_q;
  assign lane_data = data_q;

endmodule
