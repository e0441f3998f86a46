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
@@ -69,10 +69,19 @@
   reg [63:0] skid_data;
   wire       skid_clk;
 
+  // rebase after a change of S
+  reg        rebase_armed;
+  reg        marker_owed;
+
+  // While markers are enabled, the rebase single and the first single after an owed marker wait until
+  // that marker has left.
+  wire hold = marker_enable & (rebase_armed | marker_owed);
+  wire check_ready = check_valid & ~hold;
+
   // A single waits in the check register for the cycle after a change of S, while the marked field is
   // shifted anew, so that no shifter sits in front of the compare.
   wire room = ~skid_valid;
-  wire check_free = room & ~realign;
+  wire check_free = room & ~realign & ~hold;
   wire check_load = in_valid & in_ready;
 
   assign in_ready = ~check_valid | check_free;
@@ -107,6 +116,7 @@
   reg [5:0]  marker_tag;
   reg [31:0] marker_epoch;
   reg        marker_due;
+  reg        marked_top;
   wire       marker_clk;
   wire       aligned_clk;
   wire       wraps_clk;
@@ -119,7 +129,10 @@
   wire [27:0] check_aligned = check_time[31:4] & field_mask;
   wire [28:0] difference = {1'b0, check_aligned} - {1'b0, marked_aligned};
   wire        newer = (difference[27:0] != 28'd0) & ~difference[27];
-  wire        wrapped = difference[28];
+  // At a rebase the kept field says nothing, so a wrap is read from the top timestamp bits, which is exact
+  // for gaps under 2^31 ticks.
+  wire        rebase_wrap = marked_top & ~check_time[31];
+  wire        wrapped = rebase_armed ? rebase_wrap : difference[28];
   wire [31:0] marked_shifted = marked_field << shift;
   wire [30:0] wraps_plus = wraps + 31'd1;
 
@@ -133,13 +146,15 @@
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
+  wire rebase_take = rebase_armed & check_valid & ~realign & (marker_enable | room);
+  wire update = (single_leaves & newer) | rebase_take;
   wire port_free = srst_n & (~singles_valid | singles_ready);
 
   wire aligned_load = update | realign;
@@ -153,13 +168,31 @@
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
@@ -173,10 +206,12 @@
       marked_field <= 32'd0;
       marker_tag <= 6'd0;
       marker_epoch <= 32'd0;
+      marked_top <= 1'b0;
     end else begin
       marked_field <= check_field;
       marker_tag <= check_field[5:0];
       marker_epoch <= check_epoch;
+      marked_top <= check_time[31];
     end
   end
 
