// Block input FIFO. An event from the block port is written into the entry at the write index when
// that entry is free, and dropped with a pulse on ovf_drop when it is not. Every entry has a clock
// gate of its own, and the port data reaches the entries only with ev_valid, so that data changing on
// an idle port does not toggle them. The head is offered only in cycles with phase 0, which puts an
// event that runs through the pipeline without a stall into the flood map's pipeline slot.
module blk_fifo #(
  parameter FIFO_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        phase,
  input  wire        ev_valid,
  input  wire [47:0] ev_amp,
  input  wire [31:0] ev_time,
  output wire        head_valid,
  input  wire        head_ready,
  output wire [47:0] head_amp,
  output wire [31:0] head_time,
  output reg         ovf_drop
);

  function integer index_width;
    input integer depth;
    integer span;
    begin
      index_width = 1;
      for (span = 2; span < depth; span = span * 2)
        index_width = index_width + 1;
    end
  endfunction

  localparam INDEX_WIDTH = index_width(FIFO_DEPTH);
  localparam [31:0] LAST_ENTRY = FIFO_DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[INDEX_WIDTH-1:0];

  reg  [INDEX_WIDTH-1:0] write_index;
  reg  [INDEX_WIDTH-1:0] read_index;
  reg  [FIFO_DEPTH-1:0]  occupied;
  wire [80*FIFO_DEPTH-1:0] entries;
  wire [FIFO_DEPTH-1:0]  entry_clk;

  // An event that meets a full FIFO is dropped even if the head leaves at the same edge.
  wire full = occupied[write_index];
  wire push = ev_valid & ~full;
  wire pop = head_valid & head_ready;

  assign head_valid = occupied[read_index] & ~phase;
  assign head_amp = entries[80*read_index +: 48];
  assign head_time = entries[80*read_index+48 +: 32];

  // idle port data held off the entries
  wire [79:0] write_data = {ev_time, ev_amp} & {80{ev_valid}};

  // entry storage
  genvar i;
  generate
    for (i = 0; i < FIFO_DEPTH; i = i + 1) begin : g_entry
      reg [79:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_index == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      always @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n)
          data <= 80'd0;
        else
          data <= write_data;
      end

      assign entries[80*i +: 80] = data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          occupied[i] <= 1'b0;
        else if (push && write_index == i)
          occupied[i] <= 1'b1;
        else if (pop && read_index == i)
          occupied[i] <= 1'b0;
      end
    end
  endgenerate

  // indices and overflow
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      read_index <= {INDEX_WIDTH{1'b0}};
      ovf_drop <= 1'b0;
    end else begin
      if (push)
        write_index <= (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
      ovf_drop <= ev_valid & full;
    end
  end

endmodule
