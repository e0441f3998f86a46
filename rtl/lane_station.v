// One register stage for each forwarded lane and credit
module lane_station (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   in_valid,
  input  wire [191:0] in_data,
  output wire [2:0]   out_valid,
  output wire [191:0] out_data,
  input  wire [2:0]   credit_in,
  output wire [2:0]   credit_out
);

  reg [2:0] valid_q;
  reg [2:0] credit_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      credit_q <= 3'd0;
    end else begin
      valid_q <= in_valid;
      credit_q <= credit_in;
    end
  end

  // Each slot's data register is clocked only for a valid word.
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_slot
      wire       slot_clk;
      reg [63:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid[k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data_q <= in_data[64 * k + 63:64 * k];
      end

      assign out_data[64 * k + 63:64 * k] = data_q;
    end
  endgenerate

  assign out_valid = valid_q;
  assign credit_out = credit_q;

endmodule
