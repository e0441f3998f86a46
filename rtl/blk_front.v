// Baseline subtraction, energy sum and Anger numerators
module blk_front (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [47:0] baseline,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [47:0] in_amp,
  input  wire [31:0] in_time,
  output reg         out_valid,
  input  wire        out_ready,
  output reg  [13:0] out_energy,
  output reg  [12:0] out_num_x,
  output reg  [12:0] out_num_y,
  output reg  [31:0] out_time,
  output reg         zero_drop
);

  reg        corner_valid;
  reg [11:0] corner_a;
  reg [11:0] corner_b;
  reg [11:0] corner_c;
  reg [11:0] corner_d;
  reg [31:0] corner_time;

  // amplitudes above baseline, clamped at zero
  wire [12:0] diff_a = {1'b0, in_amp[11:0]} - {1'b0, baseline[11:0]};
  wire [12:0] diff_b = {1'b0, in_amp[23:12]} - {1'b0, baseline[23:12]};
  wire [12:0] diff_c = {1'b0, in_amp[35:24]} - {1'b0, baseline[35:24]};
  wire [12:0] diff_d = {1'b0, in_amp[47:36]} - {1'b0, baseline[47:36]};

  wire corner_clk;
  wire out_clk;

  assign in_ready = ~corner_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corner_valid <= 1'b0;
    else
      corner_valid <= corner_valid ? out_valid : in_valid;
  end

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (in_valid & ~corner_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always @(posedge corner_clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_a <= 12'd0;
      corner_b <= 12'd0;
      corner_c <= 12'd0;
      corner_d <= 12'd0;
      corner_time <= 32'd0;
    end else begin
      corner_a <= diff_a[12] ? 12'd0 : diff_a[11:0];
      corner_b <= diff_b[12] ? 12'd0 : diff_b[11:0];
      corner_c <= diff_c[12] ? 12'd0 : diff_c[11:0];
      corner_d <= diff_d[12] ? 12'd0 : diff_d[11:0];
      corner_time <= in_time;
    end
  end

  // sums, and the drop of events without energy
  wire zero = ~|{corner_a, corner_b, corner_c, corner_d};
  wire advance = corner_valid & ~out_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      zero_drop <= 1'b0;
    end else begin
      out_valid <= out_valid ? ~out_ready : corner_valid & ~zero;
      zero_drop <= advance & zero;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & ~zero),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_energy <= 14'd0;
      out_num_x <= 13'd0;
      out_num_y <= 13'd0;
      out_time <= 32'd0;
    end else begin
      out_energy <= {2'b00, corner_a} + {2'b00, corner_b} + {2'b00, corner_c} + {2'b00, corner_d};
      out_num_x <= {1'b0, corner_b} + {1'b0, corner_d};
      out_num_y <= {1'b0, corner_c} + {1'b0, corner_d};
      out_time <= corner_time;
    end
  end

endmodule
