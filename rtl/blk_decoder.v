// Event pipeline of one detector block, from the block port to a single in lane-word format. Events
// queue in the input FIFO and pass the front end, the two Anger dividers, the flood map lookup and the
// crystal correction. A stage hands its event on only to an empty stage, which limits the pipeline to
// one event every two cycles and lets every ready come from registered valid bits. Ring accesses to
// the two SRAMs are registered at the pins at the end of phase 0 cycles, between the pipeline reads.
module blk_decoder #(
  parameter FIFO_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [2:0]  block_id,
  input  wire        phase,
  input  wire        ev_valid,
  input  wire [47:0] ev_amp,
  input  wire [31:0] ev_time,
  input  wire [47:0] baseline,
  input  wire        ram_req,
  input  wire        ram_table,
  input  wire        ram_write,
  input  wire [8:0]  ram_addr,
  input  wire [63:0] ram_wdata,
  output wire        ram_done,
  output wire [63:0] ram_rdata,
  output wire        ovf_drop,
  output wire        gap_drop,
  output wire        win_drop,
  output wire        zero_drop,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [63:0] out_word
);

  wire        head_valid;
  wire        head_ready;
  wire [47:0] head_amp;
  wire [31:0] head_time;
  wire        front_valid;
  wire [13:0] front_energy;
  wire [12:0] front_num_x;
  wire [12:0] front_num_y;
  wire [31:0] front_time;
  reg  [4:0]  divider_valid;
  reg  [13:0] divider_energy [0:4];
  reg  [31:0] divider_time [0:4];
  wire [5:0]  bin_x;
  wire [5:0]  bin_y;
  wire        lookup_ready;
  wire        lookup_valid;
  wire        correction_ready;
  wire [5:0]  lookup_crystal;
  wire [13:0] lookup_energy;
  wire [31:0] lookup_time;
  wire [63:0] flood_rdata;
  wire [63:0] table_rdata;

  blk_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .ev_valid   (ev_valid),
    .ev_amp     (ev_amp),
    .ev_time    (ev_time),
    .head_valid (head_valid),
    .head_ready (head_ready),
    .head_amp   (head_amp),
    .head_time  (head_time),
    .ovf_drop   (ovf_drop)
  );

  blk_front u_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .baseline   (baseline),
    .in_valid   (head_valid),
    .in_ready   (head_ready),
    .in_amp     (head_amp),
    .in_time    (head_time),
    .out_valid  (front_valid),
    .out_ready  (~divider_valid[0]),
    .out_energy (front_energy),
    .out_num_x  (front_num_x),
    .out_num_y  (front_num_y),
    .out_time   (front_time),
    .zero_drop  (zero_drop)
  );

  // divider stages
  wire [4:0] stage_in_valid = {divider_valid[3:0], front_valid};
  wire [4:0] stage_stay = {~lookup_ready, divider_valid[4:1]};
  wire [4:0] divider_load = stage_in_valid & ~divider_valid;
  wire [83:0] divisor = {divider_energy[4], divider_energy[3], divider_energy[2],
                         divider_energy[1], divider_energy[0], front_energy};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divider_valid <= 5'd0;
    else
      divider_valid <= (divider_valid & stage_stay) | divider_load;
  end

  // one clock gate per divider stage, shared by both dividers and the energy and time lines
  wire [4:0] stage_clk;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : g_stage
      clock_gate u_gate (
        .clk         (clk),
        .enable      (divider_load[k]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[k])
      );
    end
  endgenerate

  always @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      divider_energy[0] <= 14'd0;
      divider_time[0] <= 32'd0;
    end else begin
      divider_energy[0] <= front_energy;
      divider_time[0] <= front_time;
    end
  end

  generate
    for (k = 1; k < 5; k = k + 1) begin : g_divider
      always @(posedge stage_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          divider_energy[k] <= 14'd0;
          divider_time[k] <= 32'd0;
        end else begin
          divider_energy[k] <= divider_energy[k-1];
          divider_time[k] <= divider_time[k-1];
        end
      end
    end
  endgenerate

  anger_div u_div_x (
    .stage_clk (stage_clk),
    .rst_n     (rst_n),
    .numerator (front_num_x),
    .divisor   (divisor),
    .quotient  (bin_x)
  );

  anger_div u_div_y (
    .stage_clk (stage_clk),
    .rst_n     (rst_n),
    .numerator (front_num_y),
    .divisor   (divisor),
    .quotient  (bin_y)
  );

  // ring slot
  // A request is taken at the end of a phase 0 cycle, while no earlier one is returning. The ring node
  // must drop ram_req at the edge that ends the ram_done cycle, or the request is taken a second time.
  reg  ring_issue;
  reg  ring_return;
  reg  ring_done;
  reg  rdata_from_table;
  wire ring_accept = ~phase & ram_req & ~ring_return;
  wire ring_read_back = ring_return & ~ram_write;

  // The slot's handshake gates the SRAM pins and steps the node's SRAM_ADDR, so it takes the core reset
  // at the same edge as the pins.
  always @(posedge clk) begin
    if (!srst_n) begin
      ring_issue <= 1'b0;
      ring_return <= 1'b0;
      ring_done <= 1'b0;
      rdata_from_table <= 1'b0;
    end else begin
      ring_issue <= ring_accept;
      ring_return <= ring_issue;
      ring_done <= ring_return;
      if (ring_read_back)
        rdata_from_table <= ram_table;
    end
  end

  assign ram_done = ring_done;
  assign ram_rdata = rdata_from_table ? table_rdata : flood_rdata;

  flood_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_n),
    .srst_n       (srst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .phase        (phase),
    .in_valid     (divider_valid[4]),
    .in_ready     (lookup_ready),
    .in_word      ({bin_y, bin_x[5:3]}),
    .in_byte      (bin_x[2:0]),
    .in_energy    (divider_energy[4]),
    .in_time      (divider_time[4]),
    .out_valid    (lookup_valid),
    .out_ready    (correction_ready),
    .out_crystal  (lookup_crystal),
    .out_energy   (lookup_energy),
    .out_time     (lookup_time),
    .gap_drop     (gap_drop),
    .ring_load    (ring_accept & ~ram_table),
    .ring_write   (ram_write),
    .ring_addr    (ram_addr),
    .ring_wdata   (ram_wdata),
    .ring_capture (ring_read_back & ~ram_table),
    .ring_rdata   (flood_rdata)
  );

  crystal_corr u_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .srst_n       (srst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .phase        (phase),
    .block_id     (block_id),
    .in_valid     (lookup_valid),
    .in_ready     (correction_ready),
    .in_crystal   (lookup_crystal),
    .in_energy    (lookup_energy),
    .in_time      (lookup_time),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_word     (out_word),
    .win_drop     (win_drop),
    .ring_load    (ring_accept & ram_table),
    .ring_write   (ram_write),
    .ring_addr    (ram_addr[5:0]),
    .ring_wdata   (ram_wdata),
    .ring_capture (ring_read_back & ram_table),
    .ring_rdata   (table_rdata)
  );

endmodule
