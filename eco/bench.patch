--- a/tb/sdf_model_pkg.sv
+++ b/tb/sdf_model_pkg.sv
@@ -381,6 +381,10 @@
     bit enable;
     bit [31:0] marked_field;
     bit [31:0] wraps;
+    bit [1:0] marked_quarter;
+    bit rebase_armed;
+    bit marker_owed;
+    bit held;
     bit pending;
     bit [31:0] pending_extended;
     bit [31:0] last_marker;
@@ -395,19 +399,39 @@
     function void clear();
       marked_field = 0;
       wraps = 0;
+      marked_quarter = 2'b01;
+      rebase_armed = 0;
+      marker_owed = 0;
+      held = 0;
       pending = 0;
       pending_extended = 0;
       last_marker = 0;
       last_marker_current = 1;
     endfunction
 
-    // The marked field and the wrap count are kept as numbers. A marker sent at another shift tells a
-    // receiver nothing about the new epochs.
     function void configure(bit [15:0] epoch_register);
-      if (effective_shift(epoch_register) != shift)
+      set_shift(effective_shift(epoch_register));
+      set_enable(epoch_register[8]);
+    endfunction
+
+    // The marked field and the wrap count are kept as numbers. A marker sent at another shift tells a
+    // receiver nothing about the new epochs, and the next single rebases the marked epoch.
+    function void set_shift(int unsigned value);
+      if (value != shift) begin
         last_marker_current = 0;
-      shift = effective_shift(epoch_register);
-      enable = epoch_register[8];
+        rebase_armed = 1;
+      end
+      shift = value;
+    endfunction
+
+    // A marker that became due while markers were off leaves with the marked epoch of the time they come on
+    function void set_enable(bit value);
+      if (value && !enable && held) begin
+        pending = 1;
+        pending_extended = extended_of(marked_field, wraps);
+        held = 0;
+      end
+      enable = value;
     endfunction
 
     function bit [31:0] field_mask();
@@ -443,18 +467,45 @@
       return extended_of(marked_field, wraps) - behind;
     endfunction
 
+    function void mark(bit [31:0] field, bit [31:0] stamp);
+      marked_field = field;
+      marked_quarter = stamp[31:30];
+      if (enable) begin
+        pending = 1;
+        pending_extended = extended_of(field, wraps);
+      end else
+        held = 1;
+    endfunction
+
+    // A single from the last quarter of the timestamp range, while the marked one lies in the first, comes
+    // from before a wrap that the count already holds. It leaves unheld and the rebase waits.
+    function bit passes_rebase(bit [31:0] stamp);
+      return rebase_armed && marked_quarter == 2'b00 && stamp[31:30] == 2'b11;
+    endfunction
+
+    // The rebase single counts as newer whatever the kept field. Only a marked quarter two or more above the
+    // single's own counts a wrap.
+    function void rebase(bit [31:0] stamp);
+      if ({1'b0, marked_quarter} >= {1'b0, stamp[31:30]} + 3'd2)
+        wraps += 1;
+      mark(epoch_field(stamp, shift), stamp);
+      rebase_armed = 0;
+      marker_owed = 1;
+    endfunction
+
     function void single_left(bit [31:0] stamp);
       bit [31:0] field;
+      if (rebase_armed) begin
+        if (!passes_rebase(stamp))
+          rebase(stamp);
+        return;
+      end
       field = epoch_field(stamp, shift);
       if (!is_newer(field))
         return;
       if (field < marked_field)
         wraps += 1;
-      marked_field = field;
-      if (enable) begin
-        pending = 1;
-        pending_extended = extended_of(field, wraps);
-      end
+      mark(field, stamp);
     endfunction
 
     function bit [63:0] expected_marker();
@@ -463,8 +514,9 @@
 
     function void marker_left(bit [31:0] extended);
       pending = 0;
+      marker_owed = 0;
       last_marker = extended;
-      last_marker_current = 1;
+      last_marker_current = !rebase_armed;
       markers_seen += 1;
     endfunction
 
@@ -490,6 +542,22 @@
     endfunction
   endclass
 
+  // A new EPOCH setting and the core edge after which the feeder uses it. The model takes it once the words
+  // accepted under the old setting have left the port.
+  class epoch_step;
+    bit is_shift;
+    int unsigned value;
+    longint core_edge;
+    longint words;
+
+    function new(bit shift_step, int unsigned setting, longint at_edge);
+      is_shift = shift_step;
+      value = setting;
+      core_edge = at_edge;
+      words = -1;
+    endfunction
+  endclass
+
   // Ring frames
   function automatic bit [31:0] frame_build(int unsigned node, int unsigned register, bit write, bit [15:0] data);
     return {3'(node), 5'(register), write, 7'b0000000, data};
@@ -781,6 +849,8 @@
     event_result_t alternate;
     bit used_alternate;
     longint delivered_cycle;
+    // Timestamp wraps since the core reset, up to the corrected time
+    int unsigned time_wraps;
 
     function new(int unsigned block_number, bit [47:0] amplitude_bits, bit [31:0] time_stamp, longint cycle);
       block = block_number;
@@ -792,6 +862,7 @@
       has_alternate = 0;
       used_alternate = 0;
       delivered_cycle = -1;
+      time_wraps = 0;
     endfunction
   endclass
 
--- a/tb/sdf_tb.sv
+++ b/tb/sdf_tb.sv
@@ -96,6 +96,40 @@
   // Rebuild of full epochs from tags, for runs whose times run on without jumps
   bit rebuild_check;
 
+  // EPOCH writes under traffic
+  ring_transaction epoch_frames [$];
+  bit [15:0] epoch_values [$];
+  epoch_step epoch_steps [$];
+  longint epoch_served [$];
+  longint words_delivered;
+  int stall_edges;
+
+  // Markers that left after a change of S, judged with the rebase single
+  bit [63:0] rebase_markers [$];
+  bit rebase_early_seen;
+  bit [63:0] rebase_early;
+  bit [63:0] rebase_marker;
+  bit [63:0] rebase_single;
+  int unsigned rebases;
+
+  // Extended epochs as a receiver rebuilds them, against the true ones
+  bit receiver_check;
+  bit receiver_blind;
+  longint receiver_singles;
+  longint receiver_misses;
+  longint receiver_passed;
+
+  // Load of the rebase run, with the true time in ticks since the core reset
+  bit load_on;
+  longint load_first;
+  int unsigned load_ticks;
+  longint unsigned load_time;
+  bit load_started;
+  longint pause_first;
+  longint pause_last;
+  longint stall_first;
+  longint stall_last;
+
   // Global order check of the merge run
   bit order_check;
   int unsigned order_block [$];
@@ -176,6 +210,7 @@
 
   // Errors
   int errors;
+  int error_limit;
 
   function void fail(string message);
     errors += 1;
@@ -219,10 +254,12 @@
     drive_ready();
     if (core_cycle > cycle_limit) begin
       fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
+      report_receiver();
       $display("BENCH FAIL");
       $finish;
     end
-    if (errors > 40) begin
+    if (errors > error_limit) begin
+      report_receiver();
       $display("BENCH FAIL");
       $finish;
     end
@@ -250,6 +287,9 @@
     epoch_register = EPOCH_RESET;
     epochs.configure(EPOCH_RESET);
     epochs.clear();
+    rebase_markers.delete();
+    rebase_early_seen = 0;
+    receiver_blind = 0;
   endfunction
 
   function void check_singles_port();
@@ -264,6 +304,7 @@
     reset_low = core_rst_n !== 1'b1;
 
     if (core_checks_on) begin
+      time_epoch_steps(valid_now === 1'b1);
       if (valid_now !== 1'b0 && valid_now !== 1'b1)
         fail("singles_valid unknown");
       if (reset_low && core_cycle >= core_fall_cycle + 4 && valid_now !== 1'b0)
@@ -283,14 +324,18 @@
       end
       if (!epochs.enable || !epochs.pending || reset_low)
         marker_wait = 0;
-      else if (valid_now === 1'b0 && ready_now === 1'b1)
+      else if (valid_now === 1'b0 && ready_now === 1'b1) begin
         marker_wait += 1;
-      if (marker_wait == 4)
-        fail($sformatf("marker for epoch %08h still due after 4 free cycles", epochs.pending_extended));
+        if (marker_wait == 4)
+          fail($sformatf("marker for epoch %08h still due after 4 free cycles", epochs.pending_extended));
+      end
       if (valid_now === 1'b1 && $isunknown(data_now))
         fail($sformatf("singles_data unknown while valid: %016h", data_now));
-      else if (valid_now === 1'b1 && ready_now === 1'b1)
+      else if (valid_now === 1'b1 && ready_now === 1'b1) begin
         accept_word(data_now);
+        apply_epoch_steps();
+      end
+      stall_edges = valid_now === 1'b1 && ready_now === 1'b0 ? stall_edges + 1 : 0;
     end
 
     previous_valid = valid_now;
@@ -299,7 +344,64 @@
     previous_reset_low = reset_low;
   endfunction
 
+  // EPOCH frames that have reached the top node get their core edges. The enable acts from the access edge on
+  // and the shift from the edge after it.
+  function void time_epoch_steps(bit valid_now);
+    longint access;
+    bit [15:0] value;
+    int unsigned shift;
+    bit waited;
+    epoch_step step;
+    while (epoch_frames.size() > 0 && epoch_frames[0].in_edge >= 0 &&
+           ring_edge >= node_bit_edge(epoch_frames[0], 0)) begin
+      access = access_cycle(epoch_frames[0]) + (late_access ? 1 : 0);
+      value = epoch_values[0];
+      shift = effective_shift(value);
+      epoch_served.push_back(access);
+      step = new(0, value[8], access);
+      epoch_steps.push_back(step);
+      step = new(1, shift, access + 1);
+      epoch_steps.push_back(step);
+      void'(epoch_frames.pop_front());
+      void'(epoch_values.pop_front());
+    end
+
+    // The words in the output buffer after the step's edge were accepted under the old setting. A port that
+    // waited at that edge holds two, once its stall is a few cycles old.
+    waited = previous_valid === 1'b1 && previous_ready === 1'b0;
+    foreach (epoch_steps[i]) begin
+      if (epoch_steps[i].words >= 0 || epoch_steps[i].core_edge + 1 > core_cycle)
+        continue;
+      if (epoch_steps[i].core_edge + 1 < core_cycle)
+        fail($sformatf("bench: EPOCH setting of core edge %0d timed late", epoch_steps[i].core_edge));
+      if (waited && stall_edges < 3)
+        fail($sformatf("bench: EPOCH setting at core edge %0d, %0d cycles into a stall", epoch_steps[i].core_edge,
+                       stall_edges));
+      epoch_steps[i].words = words_delivered + valid_now + waited;
+    end
+    apply_epoch_steps();
+  endfunction
+
+  function void apply_epoch_steps();
+    while (epoch_steps.size() > 0 && epoch_steps[0].words >= 0 && epoch_steps[0].words <= words_delivered) begin
+      if (!epoch_steps[0].is_shift)
+        epochs.set_enable(epoch_steps[0].value != 0);
+      else begin
+        // A receiver cannot follow a change of S made while markers are off, until the next marker
+        if (epoch_steps[0].value != epochs.shift && !epochs.enable)
+          receiver_blind = 1;
+        epochs.set_shift(epoch_steps[0].value);
+      end
+      void'(epoch_steps.pop_front());
+    end
+  endfunction
+
+  function bit epoch_settled();
+    return epoch_frames.size() == 0 && epoch_steps.size() == 0;
+  endfunction
+
   function void accept_word(bit [63:0] word);
+    words_delivered += 1;
     last_word_cycle = core_cycle;
     if (core_cycle >= window_first && core_cycle <= window_last)
       window_words += 1;
@@ -338,6 +440,7 @@
     bit [5:0] tag;
     bit [31:0] true_epoch;
     bit [31:0] rebuilt;
+    bit passed;
 
     block = word[62:60];
     untagged = word;
@@ -381,9 +484,21 @@
       fail($sformatf("block %0d: single of the event taken at core edge %0d transferred %0d edges later, expected %0d",
                      block, edge_number(record.sample_cycle), core_cycle - record.sample_cycle, record.latency));
 
+    passed = epochs.passes_rebase(result.time_corrected);
+    if (epochs.rebase_armed && !passed)
+      take_rebase(block, word, result.time_corrected);
+    else if (epochs.enable && epochs.marker_owed) begin
+      fail($sformatf("block %0d: single %016h left ahead of the owed marker", block, word));
+      epochs.marker_owed = 0;
+    end
+
     tag = epochs.tag_of(result.time_corrected);
     if (word[53:48] != tag)
       fail($sformatf("block %0d: single %016h carries tag %0d, expected %0d", block, word, word[53:48], tag));
+    if (receiver_check && passed)
+      pass_receiver(block, word, record.time_wraps, result.time_corrected);
+    else if (receiver_check && !receiver_blind)
+      check_receiver(block, word, record.time_wraps, result.time_corrected);
 
     true_epoch = epochs.extended_of_time(result.time_corrected);
     rebuilt = epochs.rebuild(word[53:48]);
@@ -419,11 +534,86 @@
     markers_total += 1;
     if (!epochs.enable)
       fail($sformatf("marker %016h while markers are disabled", word));
-    else if (!epochs.pending)
+    else if (epochs.rebase_armed && !(epochs.pending && word == epochs.expected_marker())) begin
+      rebase_markers.push_back(word);
+      return;
+    end else if (!epochs.pending)
       fail($sformatf("marker %016h with no marker due", word));
     else if (word != epochs.expected_marker())
       fail($sformatf("marker %016h, expected %016h", word, epochs.expected_marker()));
+    if (epochs.rebase_armed) begin
+      rebase_early_seen = 1;
+      rebase_early = word;
+    end
     epochs.marker_left(word[31:0]);
+    receiver_blind = 0;
+  endfunction
+
+  // The first single compared at a new S. While markers are on, the marker of its epoch leaves just ahead of
+  // it, and before that only the marker that was due at the change may leave. When the two markers are equal,
+  // the one taken for the due marker may be the rebase marker.
+  function void take_rebase(int unsigned block, bit [63:0] word, bit [31:0] stamp);
+    rebases += 1;
+    rebase_single = word;
+    rebase_marker = 0;
+    epochs.single_left(stamp);
+    if (epochs.enable) begin
+      rebase_marker = epochs.expected_marker();
+      if ((rebase_markers.size() == 1 && rebase_markers[0] == rebase_marker) ||
+          (rebase_markers.size() == 0 && rebase_early_seen && rebase_early == rebase_marker))
+        epochs.marker_left(rebase_marker[31:0]);
+      else if (rebase_markers.size() == 0) begin
+        fail($sformatf("block %0d: rebase single %016h left without the marker %016h ahead of it", block, word,
+                       rebase_marker));
+        epochs.marker_owed = 0;
+      end else begin
+        fail($sformatf("block %0d: rebase single %016h after %0d markers, the last %016h, expected only %016h",
+                       block, word, rebase_markers.size(), rebase_markers[$], rebase_marker));
+        epochs.marker_left(rebase_markers[$][31:0]);
+      end
+      receiver_blind = 0;
+    end
+    rebase_markers.delete();
+    rebase_early_seen = 0;
+  endfunction
+
+  function bit [31:0] true_extended(int unsigned time_wraps, bit [31:0] stamp);
+    return (32'(time_wraps) << (32 - epochs.shift)) + epoch_field(stamp, epochs.shift);
+  endfunction
+
+  // Receiver rule against the true extended epoch
+  function void check_receiver(int unsigned block, bit [63:0] word, int unsigned time_wraps, bit [31:0] stamp);
+    bit [31:0] actual;
+    bit [31:0] rebuilt;
+    actual = true_extended(time_wraps, stamp);
+    rebuilt = epochs.rebuild(word[53:48]);
+    receiver_singles += 1;
+    if (rebuilt == actual)
+      return;
+    receiver_misses += 1;
+    if (receiver_misses <= 8)
+      $display("BENCH FAIL: epoch mismatch: block %0d single %016h at S = %0d rebuilds to %08h, true extended epoch %08h (last marker %08h, core cycle %0d)",
+               block, word, epochs.shift, rebuilt, actual, epochs.last_marker, core_cycle);
+  endfunction
+
+  // A single from before the wrap is rebuilt against the marker of the old S, which its tag at the new S
+  // does not fit, so it is counted apart
+  function void pass_receiver(int unsigned block, bit [63:0] word, int unsigned time_wraps, bit [31:0] stamp);
+    receiver_passed += 1;
+    note($sformatf("block %0d: single %016h from before the wrap passed the rebase, rebuilt %08h, true extended epoch %08h",
+                   block, word, epochs.rebuild(word[53:48]), true_extended(time_wraps, stamp)));
+  endfunction
+
+  function void report_receiver();
+    if (!receiver_check)
+      return;
+    note($sformatf("receiver rule: %0d singles rebuilt, %0d epoch mismatches, %0d singles from before a wrap passed",
+                   receiver_singles, receiver_misses, receiver_passed));
+    if (receiver_misses > 0) begin
+      errors += 1;
+      $display("BENCH FAIL: epoch mismatch: %0d of %0d singles rebuilt to a wrong extended epoch", receiver_misses,
+               receiver_singles);
+    end
   endfunction
 
   function void drive_block_ports();
@@ -783,6 +973,16 @@
     epochs.configure(value);
   endtask
 
+  // Under traffic the model takes the new setting at the core edge that the frame reaches, not at once
+  function ring_transaction write_epoch_timed(bit [15:0] value);
+    ring_transaction transaction;
+    transaction = ring_write(TOP_NODE, REG_EPOCH, value);
+    epoch_frames.push_back(transaction);
+    epoch_values.push_back(value);
+    epoch_register = value & 16'h011F;
+    return transaction;
+  endfunction
+
   task automatic set_sram_address(int unsigned partition, bit [15:0] address);
     if (sram_address_shadow[partition] != address) begin
       void'(ring_write(partition, REG_SRAM_ADDR, address));
@@ -1112,6 +1312,7 @@
     $display("FIGURE cycles %0d", core_cycle);
     note($sformatf("%0d singles, %0d markers, %0d events taken, %0d ignored", singles_total, markers_total,
                    events_taken, events_ignored));
+    report_receiver();
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -1761,6 +1962,7 @@
     longint first;
     longint markers_before;
     longint singles_before;
+    int unsigned rebases_before;
     longint free_before;
     longint free_due_before;
     longint epochs_spanned;
@@ -1782,20 +1984,24 @@
     ticks = 32'h1 << (shift - 4);
     start_time = -32'(cycles / 2) * ticks;
 
-    // Without a reset the marked field stays as a number. The fields just below it and equal to it at the
-    // new shift are not newer, so neither may bring a marker.
+    // Without a reset the marked field and the wrap count stay as numbers. The first single at the new shift
+    // rebases the marked epoch although its field lies just below the kept one, so its marker leaves ahead of
+    // it, and the next single, one epoch on, brings a marker of its own.
     if (!reset_first) begin
       marked = epochs.marked_field;
       if (marked == 0 || marked > epochs.field_mask())
         fail($sformatf("bench: marked field %0h does not suit S = %0d", marked, shift));
+      markers_before = markers_total;
+      rebases_before = rebases;
       repeat (4)
         @(negedge core_clk);
-      for (int step = 0; step < 2; step++) begin
-        record = schedule_event(0, core_cycle + 4 + 4 * step, aim(0, 2 * pair, 2000),
-                                ((marked - 1 + step) << shift) + random.below(32'h1 << shift) - bin_offset(0, 2 * pair));
-        record.check_rebuild = 0;
-      end
+      for (int step = 0; step < 2; step++)
+        void'(schedule_event(0, core_cycle + 4 + 4 * step, aim(0, 2 * pair, 2000),
+                             ((marked - 1 + step) << shift) + random.below(32'h1 << shift) - bin_offset(0, 2 * pair)));
       drain();
+      if (rebases - rebases_before != 1 || markers_total - markers_before != 2)
+        fail($sformatf("S = %0d: %0d rebase singles and %0d markers at the kept field, expected 1 and 2", shift,
+                       rebases - rebases_before, markers_total - markers_before));
     end
 
     // Each warp is under half the field range ahead of the marked epoch
@@ -1962,6 +2168,315 @@
     finish_run();
   endtask
 
+  // True time forward to a timestamp. The first load after the core reset may start anywhere.
+  function void load_time_to(bit [31:0] stamp);
+    bit [31:0] gap;
+    gap = stamp - load_time[31:0];
+    if (!load_started)
+      load_time = {32'h0, stamp};
+    else if (gap[31])
+      fail($sformatf("bench: timestamp %08h lies behind %08h", stamp, load_time[31:0]));
+    else
+      load_time += gap;
+  endfunction
+
+  // One event in every cycle over all blocks, 6% of them dropped before the feeder
+  function void load_events(longint cycle);
+    longint unsigned corrected;
+    int unsigned bin;
+    event_record record;
+    for (int block = 0; block < NUM_BLOCKS; block++) begin
+      if (!workload_slot(block, cycle - load_first))
+        continue;
+      if (random.chance(6)) begin
+        void'(schedule_event(block, cycle, aim(block, 6 + random.below(2), 300 + random.below(9000)), random.next()));
+        continue;
+      end
+      bin = random.below(6);
+      corrected = load_time + random.below(load_ticks);
+      record = schedule_event(block, cycle, aim(block, bin, 300 + random.below(12000)),
+                              corrected[31:0] - bin_offset(block, bin));
+      record.time_wraps = corrected[63:32];
+    end
+  endfunction
+
+  // Cycles of load, scheduled four cycles ahead, with the port stalled inside the stall window
+  task automatic load_cycles(longint count);
+    longint cycle;
+    repeat (count) begin
+      cycle = core_cycle + 4;
+      if (load_on) begin
+        if (cycle < pause_first || cycle > pause_last)
+          load_events(cycle);
+        load_time += load_ticks;
+      end
+      ready_mode = core_cycle + 1 >= stall_first && core_cycle + 1 <= stall_last ? READY_LOW : READY_HIGH;
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic wait_epoch_settled();
+    while (!epoch_settled())
+      load_cycles(1);
+    ring_flush();
+    @(negedge core_clk);
+  endtask
+
+  function longint planned_access(longint in_edge);
+    return core_edges_before(in_edge + FRAME_BITS - 1 + node_delay(TOP_NODE)) + 4 + (late_access ? 1 : 0);
+  endfunction
+
+  function int unsigned smallest(int unsigned a, int unsigned b);
+    return a < b ? a : b;
+  endfunction
+
+  // One line of the case file: S from and to, a second S written right behind the first, the port stalled
+  // across the change, markers off around it, the times of the load before and after a pause, and a late
+  // single sent first after the pause
+  task automatic rebase_phase(int unsigned from, int unsigned to, int then, bit stall, bit markers_off,
+                              bit start_given, bit [31:0] start, bit resume_given, bit [31:0] resume,
+                              bit late_given, bit [31:0] late);
+    localparam longint LEAD = 600;
+    localparam longint TAIL = 600;
+    localparam longint GAP = 250;
+    bit [15:0] enable;
+    int unsigned low;
+    int unsigned changes;
+    bit rewritten;
+    int unsigned rebases_expected;
+    int unsigned rebases_before;
+    longint markers_before;
+    longint singles_before;
+    longint misses_before;
+    longint served_before;
+    longint first_access;
+    longint last_access;
+    longint unsigned late_time;
+    bit [31:0] behind;
+    longint passed_before;
+    bit passes_expected;
+    int unsigned bin;
+    ring_transaction frame;
+    event_record record;
+    string label;
+
+    label = $sformatf("S %0d to %0d", from, to);
+    if (then >= 0)
+      label = {label, $sformatf(" then %0d", then)};
+    if (stall)
+      label = {label, ", port stalled"};
+    if (markers_off)
+      label = {label, ", markers off"};
+    if (resume_given)
+      label = {label, $sformatf(", pause to %08h", resume)};
+    if (late_given)
+      label = {label, $sformatf(", late single at %08h", late)};
+
+    // The phase's own S is set in a quiet moment, so that its first single is a rebase single too
+    rebases_before = rebases;
+    rewritten = effective_shift(epoch_register) != effective_shift(16'(from)) || !epoch_register[8];
+    if (rewritten) begin
+      void'(write_epoch_timed(16'h0100 | 16'(from)));
+      wait_epoch_settled();
+      if (start_given)
+        load_time_to(start);
+    end else if (start_given)
+      fail($sformatf("bench: %s: a new start time needs a phase that begins at another S", label));
+    low = smallest(effective_shift(16'(from)), effective_shift(16'(to)));
+    if (then >= 0)
+      low = smallest(low, effective_shift(16'(then)));
+    changes = int'(effective_shift(16'(to)) != effective_shift(16'(from))) + int'(then >= 0);
+    rebases_expected = int'(rewritten) + int'(changes > 0);
+
+    markers_before = markers_total;
+    singles_before = singles_total;
+    misses_before = receiver_misses;
+    passed_before = receiver_passed;
+    served_before = epoch_served.size();
+    passes_expected = 0;
+    load_ticks = 1 << (low - 4);
+    load_first = core_cycle + 4;
+    load_on = 1;
+    load_started = 1;
+    if (markers_off) begin
+      load_cycles(LEAD - GAP);
+      void'(write_epoch_timed(16'(from)));
+      load_cycles(GAP);
+    end else
+      load_cycles(LEAD);
+
+    // A pause lets the feeder run empty before the change
+    if (resume_given) begin
+      load_on = 0;
+      drain();
+    end
+    enable = markers_off ? 16'h0000 : 16'h0100;
+    frame = write_epoch_timed(enable | 16'(to));
+    if (then >= 0)
+      void'(write_epoch_timed(enable | 16'(then)));
+
+    // The load pauses while the port stalls, so that the backlog stays short and markers keep up after it
+    if (stall) begin
+      while (frame.in_edge < 0)
+        load_cycles(1);
+      first_access = planned_access(frame.in_edge);
+      last_access = then >= 0 ? planned_access(frame.in_edge + FRAME_BITS + FRAME_GAP) : first_access;
+      if (first_access - 30 <= core_cycle + 4)
+        fail($sformatf("bench: %s: EPOCH write at core edge %0d leaves no time for the stall", label, first_access));
+      pause_first = first_access - 30;
+      pause_last = last_access + 4;
+      stall_first = first_access - 12;
+      stall_last = last_access + 12;
+    end
+    if (resume_given) begin
+      wait_epoch_settled();
+      load_time_to(resume);
+
+      // The late single lies less than a quarter of the range behind, and gets a lead on the load. It passes
+      // the rebase only from before a wrap.
+      if (late_given) begin
+        passes_expected = epochs.marked_quarter == 2'b00 && late[31:30] == 2'b11;
+        behind = load_time[31:0] - late;
+        if (behind >= 32'h4000_0000)
+          fail($sformatf("bench: %s: late single more than 2^30 ticks behind", label));
+        late_time = load_time - behind;
+        bin = random.below(6);
+        record = schedule_event(0, core_cycle + 4, aim(0, bin, 2000), late_time[31:0] - bin_offset(0, bin));
+        record.time_wraps = late_time[63:32];
+        load_cycles(40);
+      end
+      load_first = core_cycle + 4;
+      load_on = 1;
+    end
+    if (markers_off) begin
+      load_cycles(GAP);
+      void'(write_epoch_timed(16'h0100 | 16'(to)));
+    end
+    load_cycles(TAIL);
+    load_on = 0;
+    drain();
+    if (!epoch_settled())
+      fail($sformatf("bench: %s: EPOCH writes still under way after the drain", label));
+    if (stall && epoch_served.size() > served_before &&
+        epoch_served[served_before + (markers_off ? 1 : 0)] != first_access)
+      fail($sformatf("bench: %s: EPOCH write served at core edge %0d, planned for %0d", label,
+                     epoch_served[served_before + (markers_off ? 1 : 0)], first_access));
+    pause_first = -1;
+    pause_last = -2;
+    stall_first = -1;
+    stall_last = -2;
+
+    if (rebases - rebases_before != rebases_expected)
+      fail($sformatf("%s: %0d rebase singles, expected %0d", label, rebases - rebases_before, rebases_expected));
+    if (receiver_passed - passed_before != longint'(passes_expected))
+      fail($sformatf("%s: %0d singles passed the rebase, expected %0d", label, receiver_passed - passed_before,
+                     passes_expected));
+    note($sformatf("%s: %0d singles, %0d markers, %0d rebase singles, the last %016h %s, %0d epoch mismatches", label,
+                   singles_total - singles_before, markers_total - markers_before, rebases - rebases_before,
+                   rebase_single, rebase_marker == 0 ? "with markers off" : $sformatf("after %016h", rebase_marker),
+                   receiver_misses - misses_before));
+  endtask
+
+  function bit blank_or_comment(string line);
+    for (int i = 0; i < line.len(); i++) begin
+      if (line[i] == "#")
+        return 1;
+      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  // Changes of S under load, phase by phase from a case file
+  task automatic test_rebase();
+    string path;
+    string line;
+    string then_word;
+    string ready_word;
+    string markers_word;
+    string start_word;
+    string resume_word;
+    string late_word;
+    int file;
+    int line_number;
+    int phases;
+    int unsigned from;
+    int unsigned to;
+    int then;
+    bit [31:0] start;
+    bit [31:0] resume;
+    bit [31:0] late;
+    bit start_given;
+    bit resume_given;
+    bit late_given;
+    start_run(12.5);
+    cycle_limit = 120000;
+    reset_all();
+
+    plan_clear();
+    for (int block = 0; block < NUM_BLOCKS; block++) begin
+      plan_crystal(block, crystal_number(block, 0), make_crystal_word(16'h1000, 16'(3 + block), 16'h0000, 16'hFFFF));
+      plan_crystal(block, crystal_number(block, 1), make_crystal_word(16'h0F80, 16'hFF00, 16'h0000, 16'hFFFF));
+      plan_crystal(block, crystal_number(block, 2), make_crystal_word(16'h1080, 16'h0040, 16'h0000, 16'hFFFF));
+      plan_bins(block, crystal_number(block, 0), crystal_number(block, 0), crystal_number(block, 1),
+                crystal_number(block, 1), crystal_number(block, 2), crystal_number(block, 2), 8'hFF, 8'h41);
+    end
+    load_plan();
+    receiver_check = 1;
+
+    // A feeder without the rebase fails a few checks in every phase. The run goes on, so that the count of
+    // epoch mismatches covers all phases.
+    error_limit = 400;
+
+    if (!$value$plusargs("rebase_cases=%s", path))
+      path = "tests/cases/epoch_rebase.txt";
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("bench: cannot read the case file %s", path));
+      finish_run();
+    end
+    line_number = 0;
+    phases = 0;
+    while ($fgets(line, file) > 0) begin
+      line_number += 1;
+      if (blank_or_comment(line))
+        continue;
+      if ($sscanf(line, "%d %d %s %s %s %s %s %s", from, to, then_word, ready_word, markers_word, start_word,
+                  resume_word, late_word) != 8) begin
+        fail($sformatf("bench: %s line %0d not understood", path, line_number));
+        continue;
+      end
+      then = -1;
+      if (then_word != "-" && $sscanf(then_word, "%d", then) != 1)
+        fail($sformatf("bench: %s line %0d: second S '%s'", path, line_number, then_word));
+      if (ready_word != "high" && ready_word != "stall")
+        fail($sformatf("bench: %s line %0d: ready '%s', not high or stall", path, line_number, ready_word));
+      if (markers_word != "on" && markers_word != "off")
+        fail($sformatf("bench: %s line %0d: markers '%s', not on or off", path, line_number, markers_word));
+      start_given = start_word != "-";
+      if (start_given && $sscanf(start_word, "%h", start) != 1)
+        fail($sformatf("bench: %s line %0d: start '%s'", path, line_number, start_word));
+      resume_given = resume_word != "-";
+      if (resume_given && $sscanf(resume_word, "%h", resume) != 1)
+        fail($sformatf("bench: %s line %0d: resume '%s'", path, line_number, resume_word));
+      late_given = late_word != "-";
+      if (late_given && $sscanf(late_word, "%h", late) != 1)
+        fail($sformatf("bench: %s line %0d: late '%s'", path, line_number, late_word));
+      if (late_given && !resume_given)
+        fail($sformatf("bench: %s line %0d: a late single needs a pause", path, line_number));
+      if (from > 26 || to > 26 || then > 26)
+        fail($sformatf("bench: %s line %0d: S above 26", path, line_number));
+      rebase_phase(from, to, then, ready_word == "stall", markers_word == "off", start_given, start, resume_given,
+                   resume, late_given, late);
+      phases += 1;
+    end
+    $fclose(file);
+    if (phases == 0)
+      fail($sformatf("bench: no phases in %s", path));
+    check_counters();
+    finish_run();
+  endtask
+
   // Reset of one or both domains in mid-traffic, then events on the first core edges after it
   task automatic mid_traffic_reset(bit core, bit ring, real length_ns);
     longint first;
@@ -2751,6 +3266,7 @@
   // Run selection
   initial begin
     errors = 0;
+    error_limit = 40;
     core_clk = 0;
     ring_clk = 0;
     core_rst_n = 1;
@@ -2788,6 +3304,27 @@
     epoch_register = EPOCH_RESET;
     order_check = 0;
     rebuild_check = 0;
+    words_delivered = 0;
+    stall_edges = 0;
+    rebase_early_seen = 0;
+    rebase_early = 0;
+    rebase_marker = 0;
+    rebase_single = 0;
+    rebases = 0;
+    receiver_check = 0;
+    receiver_blind = 0;
+    receiver_singles = 0;
+    receiver_misses = 0;
+    receiver_passed = 0;
+    load_on = 0;
+    load_first = 0;
+    load_ticks = 1;
+    load_time = 0;
+    load_started = 0;
+    pause_first = -1;
+    pause_last = -2;
+    stall_first = -1;
+    stall_last = -2;
     log_deliveries = 0;
     singles_total = 0;
     markers_total = 0;
@@ -2860,6 +3397,7 @@
       "timing": test_timing();
       "shift": test_shift();
       "rates": test_rates();
+      "rebase": test_rebase();
       default: test_unknown();
     endcase
   end
