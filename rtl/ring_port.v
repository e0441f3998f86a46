// Register ring node shared by the partitions and the top. Every frame passes through an 8-cycle delay
// line, and a frame whose address selects this node leaves with ACK set and, on a read, its data field
// replaced. ID and STATUS are answered here in the ring domain. Every other register is reached through a
// toggle request and acknowledge crossing to a simple register bus in the core domain.
module ring_port (
  input  wire        ring_clk,
  input  wire        core_clk,
  input  wire        ring_rst_n,
  input  wire        ring_srst_n,
  input  wire        core_rst_ring_n,
  input  wire        srst_n,
  input  wire [2:0]  node_id,
  input  wire        in_data,
  input  wire        in_frame,
  output wire        out_data,
  output wire        out_frame,
  output wire        core_req,
  output wire [4:0]  core_addr,
  output wire        core_write,
  output wire [15:0] core_wdata,
  input  wire        core_ack,
  input  wire [15:0] core_rdata
);

  // crossing resets
  // Every register that loads the request toggle or the request fields changes only at ring edges. The
  // frame logic takes the ring reset synchronously from the node's two-stage copy (ring_srst_n), and it
  // and the request toggle read the core reset through a two-stage copy of their own (core_srst_ring_n),
  // so that all registers of the node see one value of either reset at an edge. Only the request toggle
  // reads the asynchronous copy of the ring reset. The request toggle, the request fields, the
  // acknowledge and the core side keep their values through a ring reset, so a request already sent runs
  // whole and its answer is dropped. The core side takes the core reset at one core edge (srst_n), and
  // while it is in reset it follows the request toggle and answers it, so that the two toggles agree when
  // it leaves reset.

  // input side, where history[6:0] and the output register form the delay line and the upper bits
  // keep the rest of the address and write data
  reg        in_frame_q;
  reg [14:0] history;
  reg [6:0]  frame_line;
  reg [4:0]  in_position;

  // A frame is live only if its first bit was seen out of reset. in_frame_q resets high so that a
  // frame already under way when the reset releases is never taken for a new one.
  wire live = in_frame & (frame_line[0] | ~in_frame_q);

  wire       decode = live & (in_position == 5'd8);
  wire       frame_last = live & (in_position == 5'd31);
  wire [2:0] frame_node = history[7:5];
  wire [4:0] frame_register = history[4:0];
  wire       frame_write = in_data;

  wire node_hit = frame_node == node_id;
  wire ring_register = frame_register[4:1] == 4'd0;
  wire core_access = node_hit & ~ring_register;

  // core reset as the frame logic sees it
  wire core_srst_ring_n;

  sync_2ff u_core_srst_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_ring_n),
    .q     (core_srst_ring_n)
  );

  wire refuse = core_access & ~core_srst_ring_n;

  // frame state
  reg        selected;
  reg        refused;
  reg        answer;
  reg        status_write;
  reg        access;
  reg        lost;
  reg [15:0] read_data;
  reg        cmd_write;
  reg [4:0]  cmd_addr;
  reg [15:0] cmd_wdata;

  // crossing, ring side
  reg  req_toggle;
  reg  ack_seen;
  wire ack_sync;
  wire ack_event = ack_sync ^ ack_seen;

  // crossing, core side
  reg         req_seen;
  reg         core_req_q;
  reg         core_busy;
  reg         ack_toggle;
  reg  [4:0]  core_addr_q;
  reg         core_write_q;
  reg  [15:0] core_wdata_q;
  reg  [15:0] core_rdata_q;
  wire        req_sync;
  wire        req_event = req_sync ^ req_seen;

  wire abort = access & ~core_srst_ring_n;
  wire accept = decode & core_access & core_srst_ring_n;
  wire issue_read = accept & ~frame_write;
  wire issue_write = frame_last & access & cmd_write & core_srst_ring_n;

  // A write is sent only while the node's asynchronous copy of the ring reset is still high at its edge
  // for bit 0. The request toggle is the one register that reads that copy, so a fall at that edge sends
  // the write whole or cuts it, and the fields that it carries come from the frame logic alone.
  wire send_write = issue_write & ring_rst_n;

  wire [15:0] id_word = {13'd0, node_id};
  wire [15:0] status_word = {14'd0, ~core_srst_ring_n, lost};

  // output side
  reg  [4:0] out_position;
  reg        out_data_q;
  reg        out_frame_q;
  wire       leaving = frame_line[6];
  wire       leaving_bit = history[6];
  reg        next_bit;

  // ACK is bit 17 of the frame, REFUSED bit 16, then the data from bit 15 down
  always @(*) begin
    next_bit = leaving_bit;
    if (leaving & selected & (out_position == 5'd14))
      next_bit = 1'b1;
    if (leaving & selected & (out_position == 5'd15))
      next_bit = leaving_bit | refused;
    if (leaving & answer & out_position[4])
      next_bit = read_data[~out_position[3:0]];
  end

  // delay line and frame tracking
  always @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      in_frame_q <= 1'b1;
      history <= 15'd0;
      frame_line <= 7'd0;
      in_position <= 5'd0;
      out_position <= 5'd0;
      out_data_q <= 1'b0;
      out_frame_q <= 1'b0;
    end else begin
      in_frame_q <= in_frame;
      history <= {history[13:0], in_data};
      frame_line <= {frame_line[5:0], live};
      in_position <= live ? in_position + 5'd1 : 5'd0;
      out_position <= leaving ? out_position + 5'd1 : 5'd0;
      out_data_q <= next_bit;
      out_frame_q <= leaving;
    end
  end

  assign out_data = out_data_q;
  assign out_frame = out_frame_q;

  // address decode and answers
  always @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      selected <= 1'b0;
      refused <= 1'b0;
      answer <= 1'b0;
      status_write <= 1'b0;
      access <= 1'b0;
      read_data <= 16'd0;
    end else begin
      if (decode) begin
        selected <= node_hit;
        refused <= refuse;
        answer <= node_hit & ~frame_write;
        status_write <= node_hit & frame_write & (frame_register == 5'd1);
      end

      if (decode & node_hit & ring_register & ~frame_write)
        read_data <= frame_register[0] ? status_word : id_word;

      if (decode & refuse)
        read_data <= 16'd0;

      if (accept)
        access <= 1'b1;

      if (access & ack_event) begin
        access <= 1'b0;
        if (!cmd_write)
          read_data <= core_rdata_q;
      end

      // A read cut by a core reset returns REFUSED with zero data, as a read refused at its address,
      // also when its answer comes back in the same cycle.
      if (abort) begin
        access <= 1'b0;
        if (!cmd_write) begin
          refused <= 1'b1;
          read_data <= 16'd0;
        end
      end
    end
  end

  // request fields, loaded by the frame and held until the next one; no reset, so that neither reset
  // changes them while the core side may load them
  always @(posedge ring_clk) begin
    if (accept) begin
      cmd_write <= frame_write;
      cmd_addr <= frame_register;
    end

    if (issue_write)
      cmd_wdata <= {history[14:0], in_data};
  end

  // STATUS, a set of LOST wins over a clear in the same cycle
  always @(posedge ring_clk) begin
    if (!ring_srst_n)
      lost <= 1'b0;
    else if ((decode & refuse) | abort)
      lost <= 1'b1;
    else if (frame_last & status_write & in_data)
      lost <= 1'b0;
  end

  // Request toggle, cleared by the frame logic's copy of the core reset alone. The copy asserts two ring
  // edges after the core side has entered reset, where the core side follows the toggle, so the clear
  // never reaches it as a request.
  always @(posedge ring_clk) begin
    if (!core_srst_ring_n)
      req_toggle <= 1'b0;
    else if (issue_read | send_write)
      req_toggle <= ~req_toggle;
  end

  // Acknowledge, with no reset: the core side's toggle moves only at core edges, and in reset it takes
  // the request toggle's value, so both stages settle to it while the frame logic's copy of the core
  // reset refuses every access.
  always @(posedge ring_clk)
    ack_seen <= ack_sync;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // core side of the crossing
  // Synchronous reset only. A toggle that reaches req_sync before the reset's edge starts a request at
  // the earliest at the edge after it, whose register write meets registers held in reset or the SRAM
  // controls' reset at that same edge.
  always @(posedge core_clk) begin
    req_seen <= req_sync;

    if (!srst_n) begin
      core_req_q <= 1'b0;
      core_busy <= 1'b0;
      ack_toggle <= req_sync;
      core_addr_q <= 5'd0;
      core_write_q <= 1'b0;
      core_wdata_q <= 16'd0;
    end else begin
      core_req_q <= req_event;

      if (req_event) begin
        core_busy <= 1'b1;
        core_addr_q <= cmd_addr;
        core_write_q <= cmd_write;
        core_wdata_q <= cmd_wdata;
      end

      if (core_busy & core_ack) begin
        core_busy <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // read data, held for the ring side until the next answer; no reset, so that a core reset never
  // changes it while the ring side may take it
  always @(posedge core_clk) begin
    if (srst_n & core_busy & core_ack)
      core_rdata_q <= core_rdata;
  end

  assign core_req = core_req_q;
  assign core_addr = core_addr_q;
  assign core_write = core_write_q;
  assign core_wdata = core_wdata_q;

  // The held request fields must not move while the core side may still sample them.
  request_held: assert property (@(posedge ring_clk) disable iff (!ring_srst_n || !core_srst_ring_n)
    (accept | issue_write) |-> (req_toggle == ack_sync));

  // A read must be answered before its data field reaches the end of the delay line.
  read_in_time: assert property (@(posedge ring_clk) disable iff (!ring_srst_n)
    (leaving & answer & (out_position == 5'd15)) |-> !(access & !cmd_write));

endmodule
