// Flood map lookup. The word address and the pipeline enable are registered at the SRAM pins at the end
// of a phase 1 cycle, so the pipeline reads in phase 0 and the ring has the phase 1 cycles. A read is
// issued only if the data register will be empty when the word comes back, which we work out from the
// valid bits of the next two stages and the ready of the crystal correction. The data register loads
// only in the cycle after its read, and gap codes are dropped at the byte select.
module flood_lookup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        phase,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [8:0]  in_word,
  input  wire [2:0]  in_byte,
  input  wire [13:0] in_energy,
  input  wire [31:0] in_time,
  output reg         out_valid,
  input  wire        out_ready,
  output reg  [5:0]  out_crystal,
  output reg  [13:0] out_energy,
  output reg  [31:0] out_time,
  output reg         gap_drop,
  input  wire        ring_load,
  input  wire        ring_write,
  input  wire [8:0]  ring_addr,
  input  wire [63:0] ring_wdata,
  input  wire        ring_capture,
  output reg  [63:0] ring_rdata
);

  reg         read_valid;
  reg  [2:0]  read_byte;
  reg  [13:0] read_energy;
  reg  [31:0] read_time;
  reg         sram_enable;
  reg         sram_write;
  reg  [8:0]  sram_addr;
  wire [63:0] sram_rdata;
  reg         data_valid;
  reg  [63:0] data_word;
  reg  [2:0]  data_byte;
  reg  [13:0] data_energy;
  reg  [31:0] data_time;
  wire        read_clk;
  wire        data_clk;
  wire        capture_clk;
  wire        out_clk;

  // issue rule
  wire capture = phase & read_valid;
  wire data_busy_next = data_valid ? out_valid : read_valid;
  wire out_busy_next = out_valid ? ~out_ready : data_valid;
  wire issue = in_valid & in_ready;

  assign in_ready = phase & ~(data_busy_next & out_busy_next);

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
      read_byte <= 3'd0;
      read_energy <= 14'd0;
      read_time <= 32'd0;
    end else begin
      read_byte <= in_byte;
      read_energy <= in_energy;
      read_time <= in_time;
    end
  end

  // SRAM pins, reset synchronously so that a core reset never moves them between edges
  always @(posedge clk) begin
    if (!srst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 9'd0;
    end else begin
      sram_enable <= phase ? issue : ring_load;
      sram_write <= ring_load & ring_write;
      if (issue)
        sram_addr <= in_word;
      else if (ring_load)
        sram_addr <= ring_addr;
    end
  end

  sram_flood u_sram (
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
      data_valid <= data_valid ? out_valid : capture;
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_byte <= 3'd0;
      data_energy <= 14'd0;
      data_time <= 32'd0;
    end else begin
      data_byte <= read_byte;
      data_energy <= read_energy;
      data_time <= read_time;
    end
  end

  // byte select and gap check
  // The output register loads on every advance, and only the valid bit sees the gap check.
  wire [7:0] code = data_word[{data_byte, 3'b000} +: 8];
  wire gap = |code[7:6];
  wire advance = data_valid & ~out_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      gap_drop <= 1'b0;
    end else begin
      out_valid <= out_valid ? ~out_ready : data_valid & ~gap;
      gap_drop <= advance & gap;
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
      out_energy <= 14'd0;
      out_time <= 32'd0;
    end else begin
      out_crystal <= code[5:0];
      out_energy <= data_energy;
      out_time <= data_time;
    end
  end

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
