// Register ring node of a partition with its core-domain register file. The ring port answers ID and
// STATUS and hands every other access to the register file below as a one-cycle request. An SRAM_CMD write
// starts a handshake with the block in SRAM_ADDR[10] and is acknowledged when that block reports the access
// done, after which the word address steps on by one.
module ring_node (
  input  wire        ring_clk,
  input  wire        core_clk,
  input  wire        ring_rst_n,
  input  wire        ring_srst_n,
  input  wire        core_rst_ring_n,
  input  wire        core_rst_n,
  input  wire        srst_n,
  input  wire        scan_en,
  input  wire [1:0]  part_id,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame,
  output wire [47:0] baseline0,
  output wire [47:0] baseline1,
  output wire        ram_req0,
  output wire        ram_req1,
  output wire        ram_table,
  output wire        ram_write,
  output wire [8:0]  ram_addr,
  output wire [63:0] ram_wdata,
  input  wire        ram_done0,
  input  wire        ram_done1,
  input  wire [63:0] ram_rdata0,
  input  wire [63:0] ram_rdata1,
  input  wire [1:0]  ovf_drop,
  input  wire [1:0]  gap_drop,
  input  wire [1:0]  win_drop,
  input  wire [1:0]  zero_drop
);

  // register addresses
  localparam [4:0] ADDR_SRAM_ADDR = 5'h0C;
  localparam [4:0] ADDR_SRAM_CMD = 5'h0D;

  wire        core_req;
  wire [4:0]  core_addr;
  wire        core_write;
  wire [15:0] core_wdata;
  wire        core_ack;
  reg  [15:0] core_rdata;

  ring_port u_port (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_srst_n     (ring_srst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .srst_n          (srst_n),
    .node_id         ({1'b0, part_id}),
    .in_data         (ring_in_data),
    .in_frame        (ring_in_frame),
    .out_data        (ring_out_data),
    .out_frame       (ring_out_frame),
    .core_req        (core_req),
    .core_addr       (core_addr),
    .core_write      (core_write),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  wire register_write = core_req & core_write;

  // baselines, A to D of block 0 at 0x04, of block 1 at 0x08
  wire [95:0] baselines;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_base
      wire       base_clk;
      reg [11:0] value;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (register_write & (core_addr == 5'h04 + i)),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      always @(posedge base_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          value <= 12'd0;
        else
          value <= core_wdata[11:0];
      end

      assign baselines[12 * i + 11:12 * i] = value;
    end
  endgenerate

  assign baseline0 = baselines[47:0];
  assign baseline1 = baselines[95:48];

  // SRAM write data, [15:0] at 0x10 up to [63:48] at 0x13
  // The words drive the SRAM data pins, so they take the core reset at the same edge as the SRAM
  // controls. Cleared earlier, they would turn a write already at the pins into a write of zeros.
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_wdata
      wire       wdata_clk;
      reg [15:0] value;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      ((register_write & (core_addr == 5'h10 + i)) | ~srst_n),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        if (!srst_n)
          value <= 16'd0;
        else
          value <= core_wdata;
      end

      assign ram_wdata[16 * i + 15:16 * i] = value;
    end
  endgenerate

  // SRAM command
  // ram_req, the write flag, the read-back block and SRAM_ADDR feed the blocks' SRAM slots, so they take
  // the core reset at the same edge as the slots and SRAM_WDATA, never between edges. Cleared earlier, a
  // slot that takes the request after them would write a word of another address.
  reg         ram_req;
  reg         ram_write_q;
  reg         rdata_block;
  reg  [10:0] sram_addr;
  wire        sram_addr_clk;

  wire command = register_write & (core_addr == ADDR_SRAM_CMD);
  wire ram_done = sram_addr[10] ? ram_done1 : ram_done0;
  wire command_done = ram_req & ram_done;
  wire sram_addr_write = register_write & (core_addr == ADDR_SRAM_ADDR);

  always @(posedge core_clk) begin
    if (!srst_n) begin
      ram_req <= 1'b0;
      ram_write_q <= 1'b0;
      rdata_block <= 1'b0;
    end else begin
      if (command)
        ram_req <= 1'b1;
      else if (command_done)
        ram_req <= 1'b0;

      if (command)
        ram_write_q <= core_wdata[0];

      if (command & ~core_wdata[0])
        rdata_block <= sram_addr[10];
    end
  end

  clock_gate u_sram_addr_gate (
    .clk         (core_clk),
    .enable      (sram_addr_write | command_done | ~srst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_addr_clk)
  );

  always @(posedge sram_addr_clk) begin
    if (!srst_n)
      sram_addr <= 11'd0;
    else if (sram_addr_write)
      sram_addr <= core_wdata[10:0];
    else
      sram_addr[8:0] <= sram_addr[8:0] + 9'd1;
  end

  assign ram_req0 = ram_req & ~sram_addr[10];
  assign ram_req1 = ram_req & sram_addr[10];
  assign ram_table = sram_addr[9];
  assign ram_write = ram_write_q;
  assign ram_addr = sram_addr[8:0];

  wire [63:0] sram_rdata = rdata_block ? ram_rdata1 : ram_rdata0;

  // drop counters, OVF0 at 0x18 up to ZERO1 at 0x1F
  wire [7:0]   drops = {zero_drop, win_drop, gap_drop, ovf_drop};
  wire [127:0] counts;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_count
      wire       count_clk;
      reg [15:0] value;
      wire       clear = register_write & (core_addr == 5'h18 + i);

      // a clear wins over a drop in the same cycle
      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clear | (drops[i] & ~&value)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          value <= 16'd0;
        else if (clear)
          value <= 16'd0;
        else
          value <= value + 16'd1;
      end

      assign counts[16 * i + 15:16 * i] = value;
    end
  endgenerate

  // read back
  always @(*) begin
    core_rdata = 16'd0;
    case (core_addr[4:2])
      3'b001,
      3'b010: core_rdata = {4'd0, baselines[12 * {core_addr[3], core_addr[1:0]} +: 12]};
      3'b011: core_rdata = (core_addr[1:0] == 2'b00) ? {5'd0, sram_addr} : 16'd0;
      3'b100: core_rdata = ram_wdata[16 * core_addr[1:0] +: 16];
      3'b101: core_rdata = sram_rdata[16 * core_addr[1:0] +: 16];
      3'b110,
      3'b111: core_rdata = counts[16 * core_addr[2:0] +: 16];
      default: core_rdata = 16'd0;
    endcase
  end

  assign core_ack = (core_req & ~command) | command_done;

endmodule
