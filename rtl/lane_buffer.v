// Elastic buffer for one lane at the top, with a clock gate per entry.
// The lane writes without back-pressure, because its source sends a word only
// against a credit, and the buffer returns one credit for each word it releases.
module lane_buffer #(
  parameter DEPTH = 12
) (
  input  wire        clk,
  input  wire        srst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  output wire        out_valid,
  output wire [63:0] out_data,
  input  wire        out_ready,
  output reg         credit
);

  reg [3:0] write_ptr;
  reg [3:0] read_ptr;
  reg [3:0] count;

  wire push = in_valid;
  wire pop = out_valid & out_ready;

  // storage
  wire [63:0] entry [0:DEPTH-1];

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [63:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= in_data;
      end

      assign entry[i] = word;
    end
  endgenerate

  // read select, zero for pointer values past the last entry
  reg [63:0] read_word;
  integer j;

  always @(*) begin
    read_word = 64'd0;
    for (j = 0; j < DEPTH; j = j + 1) begin
      if (read_ptr == j[3:0]) begin
        read_word = entry[j];
      end
    end
  end

  assign out_valid = (count != 4'd0);
  assign out_data = read_word;

  // pointers and fill level
  always @(posedge clk) begin
    if (!srst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
      end
      if (push & ~pop) begin
        count <= count + 4'd1;
      end else if (pop & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // credit return
  always @(posedge clk) begin
    if (!srst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
