--- a/rtl/coinc_feeder.v
+++ b/rtl/coinc_feeder.v
@@ -2,8 +2,8 @@
 // Each single spends one cycle in a check register, where its epoch tag is filled in and its epoch field is
 // compared with the marked one, and then enters a two-word output buffer that drives the port. A newer field
 // updates the marker word register at the same edge at which its single enters the buffer, so a due marker
-// can take the very next cycle in which the check register is empty, and no epoch compare sits in front of
-// the buffer.
+// can take the very next cycle in which the check register is empty. After a change of S the first single
+// compared counts as newer, and while markers are enabled it waits until the marker of its epoch has left.
 module coinc_feeder (
   input  wire        clk,
   input  wire        rst_n,
@@ -69,10 +69,28 @@
   reg [63:0] skid_data;
   wire       skid_clk;
 
+  // rebase after a change of S
+  reg        rebase_armed;
+  reg        marker_owed;
+  reg  [1:0] marked_top;
+  wire [1:0] check_top;
+
+  // Singles arrive out of time order by up to the crystal offsets. One from before the timestamp wrap,
+  // while the last marked single lies after it, cannot be rebased on, since the wrap count already holds
+  // that wrap. It leaves unheld, and the rebase waits for the next single. After a core reset the marked
+  // quarter reads 01, so the first rebase neither counts a wrap nor refuses a single.
+  wire before_wrap = (marked_top == 2'b00) & (check_top == 2'b11);
+  wire rebase_ready = rebase_armed & ~before_wrap;
+
+  // While markers are enabled, the rebase single and the first single after an owed marker wait until
+  // that marker has left.
+  wire hold = marker_enable & (rebase_ready | marker_owed);
+  wire check_ready = check_valid & ~hold;
+
   // A single waits in the check register for the cycle after a change of S, while the marked field is
   // shifted anew, so that no shifter sits in front of the compare.
   wire room = ~skid_valid;
-  wire check_free = room & ~realign;
+  wire check_free = room & ~realign & ~hold;
   wire check_load = in_valid & in_ready;
 
   assign in_ready = ~check_valid | check_free;
@@ -117,9 +135,16 @@
   wire [31:0] check_time = check_data[31:0];
   wire [31:0] check_field = check_time >> shift;
   wire [27:0] check_aligned = check_time[31:4] & field_mask;
+
+  // The timestamp's top quarter, taken from the aligned field, where the mask keeps both bits for S up to 30
+  assign check_top = check_aligned[27:26];
   wire [28:0] difference = {1'b0, check_aligned} - {1'b0, marked_aligned};
   wire        newer = (difference[27:0] != 28'd0) & ~difference[27];
-  wire        wrapped = difference[28];
+  // At a rebase the kept field says nothing, so a wrap is read from the top two timestamp bits: the
+  // marked quarter lies at least two above the rebase single's. That is exact for singles up to 2^31
+  // ticks after the marked one and up to 2^30 before it.
+  wire        rebase_wrap = {1'b0, marked_top} >= {1'b0, check_top} + 3'd2;
+  wire        wrapped = rebase_armed ? rebase_wrap : difference[28];
   wire [31:0] marked_shifted = marked_field << shift;
   wire [30:0] wraps_plus = wraps + 31'd1;
 
@@ -133,13 +158,17 @@
   // single or due marker into the buffer
   wire [63:0] single_word = {check_data[63:54], check_field[5:0], check_data[47:0]};
   wire [63:0] marker_word = {1'b1, 9'd0, marker_tag, 16'd0, marker_epoch};
-  wire        send_marker = ~check_valid & marker_due & marker_enable;
-  wire        next_valid = (check_valid & ~realign) | send_marker;
-  wire [63:0] next_word = check_valid ? single_word : marker_word;
+  wire        send_marker = ~check_ready & marker_due & marker_enable;
+  wire        next_valid = (check_ready & ~realign) | send_marker;
+  wire [63:0] next_word = check_ready ? single_word : marker_word;
 
   wire accept = next_valid & room;
-  wire single_leaves = accept & check_valid;
-  wire update = single_leaves & newer;
+  wire single_leaves = accept & check_ready;
+  wire marker_sent = accept & ~check_ready;
+  // wrap_fresh is low whenever a rebase is armed outside the realign cycle, so the wrap base's load
+  // condition (realign | wrap_fresh) stands in for realign here, as the ECO's netlist has it.
+  wire rebase_take = rebase_ready & check_valid & ~(realign | wrap_fresh) & (marker_enable | room);
+  wire update = (single_leaves & newer & ~rebase_armed) | rebase_take;
   wire port_free = srst_n & (~singles_valid | singles_ready);
 
   wire aligned_load = update | realign;
@@ -153,13 +182,31 @@
     end else begin
       if (update)
         marker_due <= 1'b1;
-      else if (accept & ~check_valid)
+      else if (marker_sent)
         marker_due <= 1'b0;
 
       wrap_fresh <= wraps_load;
     end
   end
 
+  // rebase armed and marker owed
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rebase_armed <= 1'b0;
+      marker_owed <= 1'b0;
+    end else begin
+      if (shift_load)
+        rebase_armed <= 1'b1;
+      else if (rebase_take)
+        rebase_armed <= 1'b0;
+
+      if (rebase_take)
+        marker_owed <= 1'b1;
+      else if (marker_sent)
+        marker_owed <= 1'b0;
+    end
+  end
+
   // marker word and marked field
   clock_gate u_marker_gate (
     .clk         (clk),
@@ -173,10 +220,12 @@
       marked_field <= 32'd0;
       marker_tag <= 6'd0;
       marker_epoch <= 32'd0;
+      marked_top <= 2'b01;
     end else begin
       marked_field <= check_field;
       marker_tag <= check_field[5:0];
       marker_epoch <= check_epoch;
+      marked_top <= check_top;
     end
   end
 
