// Restoring divider for one Anger ratio, giving floor(64 * numerator / divisor) in six bits. Each
// step doubles the remainder and subtracts the divisor where it fits, which yields one quotient bit.
// The numerator never exceeds the divisor, and where the two are equal every step fits, so the
// result saturates at 63 by itself. Steps 1 to 5 end in registers on the gated stage clocks of the
// surrounding pipeline, which also carries the divisor, and step 6 is left to the flood address.
module anger_div (
  input  wire [4:0]  stage_clk,
  input  wire        rst_n,
  input  wire [12:0] numerator,
  input  wire [83:0] divisor,
  output wire [5:0]  quotient
);

  function [14:0] divide_step;
    input [13:0] partial;
    input [13:0] denominator;
    reg   [14:0] trial;
    begin
      trial = {partial, 1'b0} - {1'b0, denominator};
      if (trial[14])
        divide_step = {1'b0, partial[12:0], 1'b0};
      else
        divide_step = {1'b1, trial[13:0]};
    end
  endfunction

  reg [13:0] remainder1;
  reg [13:0] remainder2;
  reg [13:0] remainder3;
  reg [13:0] remainder4;
  reg [13:0] remainder5;
  reg [0:0]  bits1;
  reg [1:0]  bits2;
  reg [2:0]  bits3;
  reg [3:0]  bits4;
  reg [4:0]  bits5;

  // divisor holds the energy seen by each step, step 1 in the lowest 14 bits
  wire [14:0] step1 = divide_step({1'b0, numerator}, divisor[13:0]);
  wire [14:0] step2 = divide_step(remainder1, divisor[27:14]);
  wire [14:0] step3 = divide_step(remainder2, divisor[41:28]);
  wire [14:0] step4 = divide_step(remainder3, divisor[55:42]);
  wire [14:0] step5 = divide_step(remainder4, divisor[69:56]);
  wire last_bit = {remainder5, 1'b0} >= {1'b0, divisor[83:70]};

  always @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      remainder1 <= 14'd0;
      bits1 <= 1'd0;
    end else begin
      remainder1 <= step1[13:0];
      bits1 <= step1[14];
    end
  end

  always @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      remainder2 <= 14'd0;
      bits2 <= 2'd0;
    end else begin
      remainder2 <= step2[13:0];
      bits2 <= {bits1, step2[14]};
    end
  end

  always @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      remainder3 <= 14'd0;
      bits3 <= 3'd0;
    end else begin
      remainder3 <= step3[13:0];
      bits3 <= {bits2, step3[14]};
    end
  end

  always @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      remainder4 <= 14'd0;
      bits4 <= 4'd0;
    end else begin
      remainder4 <= step4[13:0];
      bits4 <= {bits3, step4[14]};
    end
  end

  always @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      remainder5 <= 14'd0;
      bits5 <= 5'd0;
    end else begin
      remainder5 <= step5[13:0];
      bits5 <= {bits4, step5[14]};
    end
  end

  assign quotient = {bits5, last_bit};

endmodule
