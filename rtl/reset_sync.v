// Reset synchronizer, asynchronous assert and synchronized release
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  wire rst_n_sync;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_sync)
  );

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
