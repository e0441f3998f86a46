// Four-lane merge at the top, oldest timestamp first.
// Each lane has one registered head, which is refilled from its lane buffer in
// the cycle that the head is taken, so a word can leave every cycle. The pick
// is a fixed tournament (lane 0 against 1, lane 2 against 3, then the two
// winners) on timestamps compared modulo 2^32. We compute all six pairwise
// compares from the head registers at once, so the final round only selects
// among finished compares instead of waiting for the first round's select.
module lane_merge (
  input  wire         clk,
  input  wire         srst_n,
  input  wire         scan_en,
  input  wire [3:0]   lane_valid,
  input  wire [255:0] lane_data,
  output wire [3:0]   lane_ready,
  output wire         out_valid,
  output wire [63:0]  out_data,
  input  wire         out_ready
);

  reg [3:0]  head_valid;
  wire [63:0] head_data [0:3];

  wire [31:0] time0 = head_data[0][31:0];
  wire [31:0] time1 = head_data[1][31:0];
  wire [31:0] time2 = head_data[2][31:0];
  wire [31:0] time3 = head_data[3][31:0];

  // Pairwise compares, later lane older than earlier lane. Bit 31 of
  // (a - b) is a[31] ^ b[31] ^ (a[30:0] < b[30:0]), which maps onto a fast
  // comparator.
  wire older_1_0 = time1[31] ^ time0[31] ^ (time1[30:0] < time0[30:0]);
  wire older_3_2 = time3[31] ^ time2[31] ^ (time3[30:0] < time2[30:0]);
  wire older_2_0 = time2[31] ^ time0[31] ^ (time2[30:0] < time0[30:0]);
  wire older_2_1 = time2[31] ^ time1[31] ^ (time2[30:0] < time1[30:0]);
  wire older_3_0 = time3[31] ^ time0[31] ^ (time3[30:0] < time0[30:0]);
  wire older_3_1 = time3[31] ^ time1[31] ^ (time3[30:0] < time1[30:0]);

  // first round
  wire low_pick_1 = head_valid[1] & (~head_valid[0] | older_1_0);
  wire high_pick_3 = head_valid[3] & (~head_valid[2] | older_3_2);
  wire low_valid = head_valid[0] | head_valid[1];
  wire high_valid = head_valid[2] | head_valid[3];

  // final round
  reg high_older;

  always @(*) begin
    case ({high_pick_3, low_pick_1})
      2'b00: high_older = older_2_0;
      2'b01: high_older = older_2_1;
      2'b10: high_older = older_3_0;
      default: high_older = older_3_1;
    endcase
  end

  wire final_high = high_valid & (~low_valid | high_older);

  wire [3:0] pick;
  assign pick[0] = ~final_high & ~low_pick_1 & head_valid[0];
  assign pick[1] = ~final_high & low_pick_1;
  assign pick[2] = final_high & ~high_pick_3;
  assign pick[3] = final_high & high_pick_3;

  assign out_valid = low_valid | high_valid;
  assign out_data = ({64{pick[0]}} & head_data[0])
                  | ({64{pick[1]}} & head_data[1])
                  | ({64{pick[2]}} & head_data[2])
                  | ({64{pick[3]}} & head_data[3]);

  // head refill
  wire [3:0] take = pick & {4{out_ready}};
  wire [3:0] head_free = ~head_valid | take;

  assign lane_ready = head_free;

  wire [3:0] head_clk;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_head
      reg [63:0] data;

      always @(posedge clk) begin
        if (!srst_n) begin
          head_valid[i] <= 1'b0;
        end else if (head_free[i]) begin
          head_valid[i] <= lane_valid[i];
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (head_free[i] & lane_valid[i]),
        .test_enable (scan_en),
        .gated_clk   (head_clk[i])
      );

      always @(posedge head_clk[i]) begin
        data <= lane_data[64*i+63:64*i];
      end

      assign head_data[i] = data;
    end
  endgenerate

endmodule
