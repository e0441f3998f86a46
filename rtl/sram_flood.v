// Flood map SRAM, 512 x 64
module sram_flood (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable,
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Controls may change only at a rising edge, because a change late in the cycle (an asynchronous
  // reset, say) falls inside the macro's setup window and can corrupt a word that is not addressed.
  // Each rising edge must see the values of the falling edge before it.
  controls_settled: assert property (@(clk) !clk && $past(clk) |-> $stable({enable, write, addr}));

endmodule
