// Crystal correction. The crystal's table word is read in the same slot scheme as the flood map, with
// the address registered at the pins in phase 1 cycles and the word registered at the pins in the cycle
// after the read. The energy is multiplied by the gain in two steps, two 8-bit partial products and
// then their sum, and the offset is added to the time alongside the first step. Events outside the
// crystal's energy window are dropped on the way into the output register.
module crystal_corr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        phase,
  input  wire [2:0]  block_id,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [5:0]  in_crystal,
  input  wire [13:0] in_energy,
  input  wire [31:0] in_time,
  output reg         out_valid,
  input  wire        out_ready,
  output wire [63:0] out_word,
  output reg         win_drop,
  input  wire        ring_load,
  input  wire        ring_write,
  input  wire [5:0]  ring_addr,
  input  wire [63:0] ring_wdata,
  input  wire        ring_capture,
  output reg  [63:0] ring_rdata
);

  reg         read_valid;
  reg  [5:0]  read_crystal;
  reg  [13:0] read_energy;
  reg  [31:0] read_time;
  reg         sram_enable;
  reg         sram_write;
  reg  [5:0]  sram_addr;
  wire [63:0] sram_rdata;
  reg         data_valid;
  reg  [63:0] data_word;
  reg  [5:0]  data_crystal;
  reg  [13:0] data_energy;
  reg  [31:0] data_time;
  wire        read_clk;
  wire        data_clk;
  wire        capture_clk;
  wire        product_clk;
  wire        out_clk;
  reg         product_valid;
  reg  [13:0] product_low;
  reg  [21:0] product_high;
  reg  [15:0] window_low;
  reg  [15:0] window_high;
  reg  [5:0]  product_crystal;
  reg  [31:0] product_time;
  reg  [5:0]  out_crystal;
  reg  [15:0] out_energy;
  reg  [31:0] out_time;

  // stage hand-over
  // A stage loads at the edge at which it is emptied, so a word that the merge takes one cycle late
  // costs its block no table read.
  wire out_free = ~out_valid | out_ready;
  wire advance = product_valid & out_free;
  wire product_load = data_valid & (~product_valid | advance);

  // issue rule
  wire capture = phase & read_valid;
  wire data_busy_next = data_valid ? ~product_load : read_valid;
  wire product_busy_next = product_valid ? ~advance | data_valid : data_valid;
  wire issue = in_valid & in_ready;

  assign in_ready = phase & ~(data_busy_next & product_busy_next);

  // read in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (phase)
      read_valid <= issue;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_crystal <= 6'd0;
      read_energy <= 14'd0;
      read_time <= 32'd0;
    end else begin
      read_crystal <= in_crystal;
      read_energy <= in_energy;
      read_time <= in_time;
    end
  end

  // SRAM pins, reset synchronously so that a core reset never moves them between edges
  always @(posedge clk) begin
    if (!srst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 6'd0;
    end else begin
      sram_enable <= phase ? issue : ring_load;
      sram_write <= ring_load & ring_write;
      if (issue)
        sram_addr <= in_crystal;
      else if (ring_load)
        sram_addr <= ring_addr;
    end
  end

  sram_table u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (ring_wdata),
    .rdata     (sram_rdata)
  );

  // data register, straight from the pins
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      data_word <= 64'd0;
    else
      data_word <= sram_rdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= data_valid ? ~product_load : capture;
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_crystal <= 6'd0;
      data_energy <= 14'd0;
      data_time <= 32'd0;
    end else begin
      data_crystal <= read_crystal;
      data_energy <= read_energy;
      data_time <= read_time;
    end
  end

  // partial products and time offset
  wire [15:0] gain = data_word[15:0];
  wire [15:0] offset = data_word[31:16];

  // The low byte of the lower product never carries into the energy bits, so we keep only the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] low_product = data_energy * gain[7:0];
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= product_load | (product_valid & ~advance);
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= 14'd0;
      product_high <= 22'd0;
      window_low <= 16'd0;
      window_high <= 16'd0;
      product_crystal <= 6'd0;
      product_time <= 32'd0;
    end else begin
      product_low <= low_product[21:8];
      product_high <= data_energy * gain[15:8];
      window_low <= data_word[47:32];
      window_high <= data_word[63:48];
      product_crystal <= data_crystal;
      product_time <= data_time + {{16{offset[15]}}, offset};
    end
  end

  // product sum, saturation and energy window
  // The sum is E * gain / 256, so the corrected energy is bits 19 to 4. The output register loads on
  // every advance and only the valid bit waits for the window compare, which keeps it off the enables.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] product = product_high + {8'd0, product_low};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] energy = (|product[21:20]) ? 16'hffff : product[19:4];
  wire in_window = (energy >= window_low) & (energy <= window_high);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      win_drop <= 1'b0;
    end else begin
      out_valid <= advance ? in_window : out_valid & ~out_ready;
      win_drop <= advance & ~in_window;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_crystal <= 6'd0;
      out_energy <= 16'd0;
      out_time <= 32'd0;
    end else begin
      out_crystal <= product_crystal;
      out_energy <= energy;
      out_time <= product_time;
    end
  end

  assign out_word = {1'b0, block_id, out_crystal, 6'd0, out_energy, out_time};

  // ring read-back
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ring_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      ring_rdata <= 64'd0;
    else
      ring_rdata <= sram_rdata;
  end

endmodule
