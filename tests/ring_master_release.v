// Release 1.1 ring master with the scan_en input of the gated one, left unread, for the equivalence proof
module ring_master_release (
  input  wire       ring_clk,
  input  wire       core_clk,
  input  wire       ring_rst_n,
  input  wire       core_rst_ring_n,
  input  wire       core_rst_n,
  input  wire       ring_rst_core_n,
  input  wire       scan_en,
  input  wire       ring_in_data,
  input  wire       ring_in_frame,
  output wire       ring_out_data,
  output wire       ring_out_frame,
  output wire       node_data,
  output wire       node_frame,
  input  wire       return_data,
  input  wire       return_frame,
  output wire [4:0] epoch_shift,
  output wire       marker_enable,
  input  wire [7:0] single_sent
);

  ring_master u_ring (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .node_data       (node_data),
    .node_frame      (node_frame),
    .return_data     (return_data),
    .return_frame    (return_frame),
    .epoch_shift     (epoch_shift),
    .marker_enable   (marker_enable),
    .single_sent     (single_sent)
  );

endmodule
