--- a/tests/flush_hold/fmc_flush_hold_tb.sv
+++ b/tests/flush_hold/fmc_flush_hold_tb.sv
@@ -1,5 +1,5 @@
 // ==========================================================================
-// fmc_flush_hold_tb.sv : second flush held at dispatch, measured
+// fmc_flush_hold_tb.sv : second flush parked at dispatch, measured
 // ==========================================================================
 `timescale 1ns/1ps
 
@@ -53,14 +53,18 @@
   localparam longint      PASS_BOUND    = (4 * SETS + 1) * VISIT_GAP;
   localparam longint      SLOTS_ONLY    = 4 * SETS * SLOT_GAP;
   localparam int          RELEASE_LIMIT = 16;
+  localparam longint      WINDOW        = 287000;
   localparam logic [15:0] FIRST_TAG     = 16'hF001;
   localparam logic [15:0] SECOND_TAG    = 16'hF002;
   localparam logic [15:0] READ_TAG      = 16'h0100;
 
   int     between;
   int     warm;
+  int     extra;
+  int     coincide;
   bit     pass_only;
   bit     contend;
+  longint single_low;
   longint cycle_limit;
 
   // ------------------------------------------------------------------------
@@ -79,9 +83,15 @@
   // Events of the two flushes
   longint first_taken;
   longint second_taken;
+  longint last_taken;
+  int     flushes_sent;
   longint first_go;
   longint second_head;
+  longint second_park;
   longint second_go;
+  int     flush_dones;
+  int     park_and_go;
+  longint held_cycles;
   longint first_done;
   longint first_reply;
   longint second_reply;
@@ -106,7 +116,7 @@
   int     waits_over;
   int     queue_longest;
 
-  // Descriptor port while held
+  // Descriptor port from the first flush to the window end
   longint ready_low_run;
   longint ready_low_longest;
   longint ready_low_total;
@@ -201,11 +211,15 @@
           first_taken = cycle;
         else if (desc_data[15:0] == SECOND_TAG)
           second_taken = cycle;
+        last_taken = cycle;
       end
     end
 
-    // Dispatch of each flush
-    if (dut.u_dispatch.flush_go) begin
+    // Dispatch of each flush. A flush is broadcast only once the reply of
+    // the one before it has entered the export queue.
+    if (dut.u_dispatch.flush_go || dut.u_dispatch.waiting_go) begin
+      if (first_taken > 0 && flush_goes != flush_dones)
+        fail($sformatf("flush %0d broadcast with %0d earlier replies queued", flush_goes + 1, flush_dones));
       flush_goes++;
       if (first_taken > 0 && first_go == 0) begin
         first_go = cycle;
@@ -213,8 +227,12 @@
         second_go = cycle;
         if (first_done == 0)
           fail("second flush dispatched before the first reply entered the export queue");
+        if (second_park == 0)
+          fail("second flush dispatched without being parked");
       end
     end
+    if (dut.u_dispatch.flush_done && first_go > 0)
+      flush_dones++;
     if (second_taken > 0 && second_head == 0 && dut.u_dispatch.head_valid &&
         dut.u_dispatch.head_flush && first_go > 0 && !dut.u_dispatch.flush_go) begin
       second_head       = cycle;
@@ -222,15 +240,29 @@
       if (first_done != 0)
         fail("the first reply was queued before the second flush reached dispatch");
     end
-    if (second_head > 0 && second_go == 0 && dut.u_dispatch.fire)
-      fail("an entry left dispatch while the second flush was held");
+    if (second_head > 0 && second_park == 0 && dut.u_dispatch.flush_park)
+      second_park = cycle;
+    if (dut.u_dispatch.flush_park && dut.u_dispatch.waiting_go)
+      park_and_go++;
+    if (dut.u_dispatch.waiting_go && dut.u_dispatch.fire && dut.u_dispatch.head_packet)
+      fail("a packet left dispatch in the cycle in which a parked flush took the broadcast");
+
+    // An entry that could leave stays only in the cycle in which a parked
+    // flush takes the broadcast register.
+    if (dut.u_dispatch.flush_waiting != 3'd0 && dut.u_dispatch.head_valid && !dut.u_dispatch.fire &&
+        (dut.u_dispatch.head_packet ? dut.u_dispatch.credit_available[dut.u_dispatch.head_slice]
+                                    : dut.u_dispatch.reply_ready)) begin
+      held_cycles++;
+      if (!dut.u_dispatch.waiting_go || !dut.u_dispatch.head_packet)
+        fail("an entry held at dispatch by a waiting flush");
+    end
 
-    // Release of the hold
+    // Release of the parked flush
     if (dut.flush_done && first_done == 0 && first_go > 0)
       first_done = cycle;
-    if (first_done > 0 && second_go == 0 && second_head > 0 &&
+    if (first_done > 0 && second_go == 0 && second_park > 0 &&
         cycle == first_done + RELEASE_LIMIT)
-      fail($sformatf("second flush still held %0d cycles after the first reply entered the export queue",
+      fail($sformatf("second flush still parked %0d cycles after the first reply entered the export queue",
                      RELEASE_LIMIT));
 
     // Slice 0 pass
@@ -289,8 +321,8 @@
         pass_end[3] = cycle;
     end
 
-    // desc_ready from the second flush to its release
-    if (second_taken > 0 && ready_back == 0) begin
+    // desc_ready from the first flush to the window end
+    if (first_taken > 0 && (flushes_sent < 2 + extra && !pass_only || cycle <= last_taken + WINDOW)) begin
       if (desc_ready !== 1'b1) begin
         ready_low_run++;
         ready_low_total++;
@@ -298,7 +330,7 @@
           ready_low_longest = ready_low_run;
       end else begin
         ready_low_run = 0;
-        if (second_go > 0)
+        if (second_go > 0 && ready_back == 0)
           ready_back = cycle;
       end
     end
@@ -365,13 +397,19 @@
   // Run
   // ------------------------------------------------------------------------
   initial begin
-    between = 60000;
-    warm    = 4000;
+    between    = 60000;
+    warm       = 4000;
+    extra      = 0;
+    coincide   = 0;
+    single_low = -1;
     void'($value$plusargs("between=%d", between));
     void'($value$plusargs("warm=%d", warm));
+    void'($value$plusargs("extra=%d", extra));
+    void'($value$plusargs("coincide=%d", coincide));
+    void'($value$plusargs("single_low=%d", single_low));
     pass_only = $test$plusargs("pass_only");
     contend   = $test$plusargs("contend");
-    cycle_limit = longint'(between) + longint'(warm) + 3 * PASS_BOUND / 2;
+    cycle_limit = longint'(between) + longint'(warm) + WINDOW + 3 * PASS_BOUND / 2;
 
     rst_n      = 1'b0;
     desc_valid = 1'b0;
@@ -393,6 +431,47 @@
       @(negedge clk);
     running = 1'b1;
 
+    // A third flush offered 0 to coincide - 1 cycles after slice 0 issues
+    // the marker of the first, on an empty cache, so that in some round it
+    // parks in the cycle in which the second one is sent.
+    if (coincide > 0) begin
+      logic [15:0] tag;
+      tag = FIRST_TAG;
+      for (int round = 0; round < coincide && errors == 0; round++) begin
+        stimulus.push_back(flush_of(tag));
+        stimulus.push_back(flush_of(tag + 16'd1));
+        wait_sent();
+        while (!(dut.u_slice0.u_expiry.marker_pending_q && dut.u_slice0.scan_issue))
+          @(negedge clk);
+        repeat (round) @(negedge clk);
+        stimulus.push_back(flush_of(tag + 16'd2));
+        wait_sent();
+        tag = tag + 16'd3;
+        while (reply_tags.size() < 3 * (round + 1) && errors == 0)
+          @(negedge clk);
+      end
+      repeat (100) @(negedge clk);
+      $display("dispatch: %0d flushes broadcast, %0d replies, %0d cycles with a park and a parked flush sent together",
+               flush_goes, reply_tags.size(), park_and_go);
+      if (park_and_go == 0)
+        fail("no flush parked in the cycle in which a parked flush was sent");
+      if (flush_goes != 3 * coincide)
+        fail($sformatf("%0d flushes broadcast, %0d sent", flush_goes, 3 * coincide));
+      if (reply_tags.size() != 3 * coincide)
+        fail($sformatf("%0d replies, %0d flushes sent", reply_tags.size(), 3 * coincide));
+      foreach (reply_tags[index])
+        if (reply_tags[index] != FIRST_TAG + 16'(index)) begin
+          fail("reply tags not in the order of the flushes");
+          break;
+        end
+      $display("RESULT coincide: %0d rounds, %0d parks together with a parked flush sent", coincide, park_and_go);
+      if (errors == 0)
+        $display("TEST PASS");
+      else
+        $display("TEST FAIL: %0d errors", errors);
+      $finish;
+    end
+
     fill_cache();
     $display("cycle %0d: cache filled with %0d flows", cycle, accepted);
 
@@ -403,8 +482,9 @@
     flush_queued = 1'b1;
     stimulus.push_back(flush_of(FIRST_TAG));
     wait_sent();
+    flushes_sent = 1;
     if (pass_only) begin
-      while (first_reply == 0)
+      while ((first_reply == 0 || cycle <= last_taken + WINDOW) && errors == 0)
         @(negedge clk);
       saturate = 1'b0;
       wait_sent();
@@ -412,16 +492,19 @@
     end else begin
       repeat (between) @(negedge clk);
       stimulus.push_back(flush_of(SECOND_TAG));
+      for (int flush = 0; flush < extra; flush++)
+        stimulus.push_back(flush_of(SECOND_TAG + 16'(flush + 1)));
       wait_sent();
+      flushes_sent = 2 + extra;
 
-      // New flows go on behind the second flush until it is released. A
-      // caught fault ends the run early.
-      while ((second_go == 0 || ready_back == 0) && errors == 0)
+      // New flows go on through the window. The later passes then run
+      // without updates. A caught fault ends the run early.
+      while (cycle <= last_taken + WINDOW && errors == 0)
         @(negedge clk);
       saturate = 1'b0;
       if (errors == 0) begin
         wait_sent();
-        while (second_reply == 0 && errors == 0)
+        while (reply_tags.size() < 2 + extra && errors == 0)
           @(negedge clk);
         repeat (100) @(negedge clk);
       end
@@ -435,8 +518,8 @@
     $display("pass ends (marker issued): slice 0 %0d, slice 1 %0d, slice 2 %0d, slice 3 %0d",
              pass_end[0], pass_end[1], pass_end[2], pass_end[3]);
     if (!pass_only)
-      $display("second flush: taken %0d, at the dispatch head %0d, dispatched %0d, reply exported %0d",
-               second_taken, second_head, second_go, second_reply);
+      $display("second flush: taken %0d, at the dispatch head %0d, parked %0d, dispatched %0d, reply exported %0d",
+               second_taken, second_head, second_park, second_go, second_reply);
     if (visits_saturated > 0 && !pass_only)
       $display("slice 0 pass under saturation: %0d visits in %0d cycles, %0.1f cycles per visit",
                visits_saturated, second_head - pass_start,
@@ -446,8 +529,12 @@
     $display("slice 0 to its first marker: scanner issues at most %0d cycles apart (bound %0d, %0d above it), due visit waited at most %0d cycles (bound %0d, %0d above it), export queue at most %0d words",
              gap_longest, VISIT_GAP, gaps_over, wait_longest, ROOM_WAIT, waits_over, queue_longest);
     if (!pass_only)
-      $display("slice 0 pass while held: %0d sets of 256 left, %0d visits in %0d cycles",
+      $display("slice 0 pass while the second flush waited: %0d sets of 256 left, %0d visits in %0d cycles",
                sets_left_at_head, visits_after, second_go - second_head);
+    $display("dispatch: %0d flushes broadcast, %0d cycles with an entry held behind a waiting flush, %0d cycles with a park and a parked flush sent together",
+             flush_goes, held_cycles, park_and_go);
+    $display("desc_ready from the first flush to %0d cycles after the last: low %0d cycles, longest run %0d",
+             WINDOW, ready_low_total, ready_low_longest);
     $display("records exported: %0d; reason 4 by slice %0d %0d %0d %0d; reason 5 by slice %0d %0d %0d %0d",
              records, reason_count[0][REASON_FORCED], reason_count[1][REASON_FORCED],
              reason_count[2][REASON_FORCED], reason_count[3][REASON_FORCED],
@@ -471,29 +558,42 @@
       $display("FIGURE saturated_pass_cycles %0d", pass_end[0] - pass_start);
       $display("FIGURE scanner_gap_cycles %0d", gap_longest);
       $display("FIGURE due_wait_cycles %0d", wait_longest);
+      $display("FIGURE flush_low_single %0d", ready_low_longest);
       if (errors == 0)
         $display("TEST PASS");
       else
         $display("TEST FAIL: %0d errors", errors);
       $finish;
     end
-    if (first_go == 0 || second_go == 0 || second_head == 0)
-      fail("a flush was never dispatched or never held");
-    if (second_go - second_head > PASS_BOUND)
-      fail($sformatf("second flush held %0d cycles, above %0d", second_go - second_head, PASS_BOUND));
+    if (first_go == 0 || second_go == 0 || second_head == 0 || second_park == 0)
+      fail("a flush was never dispatched or never parked");
+    if (second_park - second_head != 0)
+      fail($sformatf("second flush held %0d cycles at the dispatch head", second_park - second_head));
     if (second_go > 0 && second_go > first_done + RELEASE_LIMIT)
       fail("second flush released late");
-    if (ready_back == 0 || ready_back > second_go + RELEASE_LIMIT)
-      fail("desc_ready not back after the release");
-    if (reply_tags.size() != 2 || reply_tags[0] != FIRST_TAG || reply_tags[1] != SECOND_TAG)
-      fail($sformatf("%0d replies, tags not in the order of the flushes", reply_tags.size()));
-    if (flush_goes != 2)
-      fail($sformatf("%0d flushes dispatched, 2 sent", flush_goes));
-
-    $display("RESULT between %0d: second flush held %0d cycles at dispatch, desc_ready low %0d cycles (longest run %0d), released %0d cycles after the first reply was queued",
-             between, second_go - second_head, ready_low_total, ready_low_longest,
-             second_go - first_done);
-    $display("FIGURE flush_hold_cycles %0d", second_go - second_head);
+    if (held_cycles > flush_goes)
+      fail($sformatf("%0d cycles with an entry held behind a waiting flush, %0d flushes sent",
+                     held_cycles, flush_goes));
+    if (reply_tags.size() != 2 + extra)
+      fail($sformatf("%0d replies, %0d flushes sent", reply_tags.size(), 2 + extra));
+    foreach (reply_tags[index])
+      if (reply_tags[index] != FIRST_TAG + 16'(index)) begin
+        fail("reply tags not in the order of the flushes");
+        break;
+      end
+    if (flush_goes != 2 + extra)
+      fail($sformatf("%0d flushes dispatched, %0d sent", flush_goes, 2 + extra));
+    if (single_low < 0)
+      fail("no single-flush figure given (+single_low) to compare the longest low run with");
+    else if (ready_low_longest != single_low)
+      fail($sformatf("desc_ready low for %0d cycles in a row, %0d with one flush under the same traffic",
+                     ready_low_longest, single_low));
+
+    $display("RESULT between %0d: second flush held %0d cycles at dispatch, dispatched %0d cycles after the first (%0d after the first reply was queued), desc_ready low %0d cycles (longest run %0d, one flush %0d), replies exported %0d and %0d cycles after the first flush was taken",
+             between, second_park - second_head, second_go - first_go, second_go - first_done,
+             ready_low_total, ready_low_longest, single_low, first_reply - first_taken,
+             second_reply - first_taken);
+    $display("FIGURE flush_hold_cycles %0d", second_park - second_head);
     $display("FIGURE desc_ready_low_cycles %0d", ready_low_longest);
     if (errors == 0)
       $display("TEST PASS");
--- /dev/null
+++ b/tests/flush_park/fmc_flush_park_tb.sv
@@ -0,0 +1,511 @@
+// ==========================================================================
+// fmc_flush_park_tb.sv : desc_ready and reset behind parked flushes, at the ports
+// ==========================================================================
+`timescale 1ns/1ps
+
+module fmc_flush_park_tb;
+
+  import fmc_ref_pkg::*;
+
+  // ------------------------------------------------------------------------
+  // Ports and clock
+  // ------------------------------------------------------------------------
+  logic         clk;
+  logic         rst_n;
+  logic         desc_valid;
+  logic [191:0] desc_data;
+  logic         desc_ready;
+  logic         tick;
+  logic         exp_valid;
+  logic [255:0] exp_data;
+  logic         exp_ready;
+  logic [9:0]   scan_out;
+
+  fmc_top dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .desc_valid (desc_valid),
+    .desc_data  (desc_data),
+    .desc_ready (desc_ready),
+    .tick       (tick),
+    .exp_valid  (exp_valid),
+    .exp_data   (exp_data),
+    .exp_ready  (exp_ready),
+    .scan_en    (1'b0),
+    .scan_in    (10'd0),
+    .scan_out   (scan_out)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #0.4445 clk = ~clk;
+  end
+
+  // ------------------------------------------------------------------------
+  // Settings
+  // ------------------------------------------------------------------------
+  // The window is the pass bound at WAYS = 4, so that it covers the whole
+  // wait of the second flush behind a pass of the first under saturation.
+  localparam longint WINDOW      = 287000;
+  localparam longint WARM        = 4000;
+  localparam longint DRAIN_LIMIT = 200000;
+
+  // Reset in the middle of parked flushes. The low time is the 8-cycle
+  // minimum, and desc_ready must return at D + 271 after the 256-set sweep.
+  localparam int     RESET_LOW   = 8;
+  localparam longint READY_EDGE  = 271;
+  localparam longint QUIET       = 20000;
+
+  int     flushes;
+  int     between;
+  int     reset_during;
+  string  figure;
+
+  // ------------------------------------------------------------------------
+  // State
+  // ------------------------------------------------------------------------
+  longint       cycle;
+  longint       cycle_limit;
+  int           errors;
+  bit           running;
+  bit           saturate;
+  logic [191:0] stimulus[$];
+  bit           taken;
+
+  // Descriptors in acceptance order
+  longint       accepted;
+  bit           settled_order[$];
+  longint       oldest_open;
+  longint       order_of[key_t];
+  logic [15:0]  tags_sent[$];
+  longint       flush_order[logic [15:0]];
+
+  // Flush events
+  longint       first_taken;
+  longint       last_taken;
+  longint       reply_cycle[$];
+  int           flushes_taken;
+  int           flush_replies;
+
+  // desc_ready from the first flush to the window end
+  longint       low_run;
+  longint       low_longest;
+  longint       low_longest_at;
+
+  // Export port
+  longint       records;
+  longint       reason_count[8];
+
+  // Reset edges R, D and the return of desc_ready
+  longint       reset_edge;
+  longint       release_edge;
+  longint       ready_edge;
+  bit           resetting;
+  bit           export_quiet;
+  int           reset_taken;
+  int           stale_flushes;
+  int           stale_replies;
+  longint       stale_records;
+
+  function automatic void fail(string text);
+    errors++;
+    $display("ERROR cycle %0d: %s", cycle, text);
+    if (errors >= 20) begin
+      $display("BENCH FAIL: too many errors");
+      $finish;
+    end
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Keys
+  // ------------------------------------------------------------------------
+  function automatic key_t random_key();
+    logic [127:0] bits;
+    bits = {$urandom, $urandom, $urandom, $urandom};
+    return bits[111:0];
+  endfunction
+
+  function automatic key_t new_key_in(logic [1:0] slice);
+    key_t key;
+    do
+      key = random_key();
+    while (slice_of(key, RESET_SEED) != slice || order_of.exists(key));
+    return key;
+  endfunction
+
+  function automatic logic [191:0] packet_of(key_t key);
+    return packet_descriptor(key, 16'(64 + $urandom_range(1400)), 8'h10);
+  endfunction
+
+  function automatic logic [191:0] flush_of(logic [15:0] tag);
+    return command_descriptor(TYPE_FLUSH, tag, 8'h00, 32'd0);
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Driver
+  // ------------------------------------------------------------------------
+  always @(negedge clk) begin
+    if (!running) begin
+      desc_valid = 1'b0;
+    end else if (taken || !desc_valid) begin
+      if (stimulus.size() > 0) begin
+        desc_valid = 1'b1;
+        desc_data  = stimulus.pop_front();
+      end else if (saturate) begin
+        desc_valid = 1'b1;
+        desc_data  = packet_of(new_key_in(2'd0));
+      end else begin
+        desc_valid = 1'b0;
+      end
+    end
+  end
+
+  // ------------------------------------------------------------------------
+  // Acceptance
+  // ------------------------------------------------------------------------
+  function automatic void accept(logic [191:0] word);
+    key_t key;
+    if (descriptor_type(word) == TYPE_PACKET) begin
+      key = descriptor_key(word);
+      if (order_of.exists(key))
+        fail($sformatf("key %028h sent twice", key));
+      order_of[key] = accepted;
+      settled_order.push_back(1'b0);
+    end else begin
+      settled_order.push_back(1'b1);
+      tags_sent.push_back(word[15:0]);
+      if (descriptor_type(word) == TYPE_FLUSH) begin
+        flush_order[word[15:0]] = accepted;
+        if (flushes_taken == 0)
+          first_taken = cycle;
+        last_taken = cycle;
+        flushes_taken++;
+      end
+    end
+    accepted++;
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Export port
+  // ------------------------------------------------------------------------
+  function automatic void take_record(logic [255:0] word);
+    record_t entry;
+    entry = decode_record(word);
+    records++;
+    reason_count[entry.reason]++;
+    if (!order_of.exists(entry.key)) begin
+      fail($sformatf("record with no packet or exported twice: %s", record_text(entry)));
+      return;
+    end
+    if (entry.packets != 32'd1)
+      fail($sformatf("record of one packet counts %0d: %s", entry.packets, record_text(entry)));
+    if (!(entry.reason inside {REASON_FORCED, REASON_EVICTED}))
+      fail($sformatf("end reason %0d with tick low: %s", entry.reason, record_text(entry)));
+    if (entry.reason == REASON_FORCED && flush_replies >= flushes_taken)
+      fail($sformatf("forced end with no flush waiting for its reply: %s", record_text(entry)));
+    settled_order[order_of[entry.key]] = 1'b1;
+    order_of.delete(entry.key);
+  endfunction
+
+  // Replies come in command order. A flush reply follows the records of
+  // every packet accepted ahead of its flush.
+  function automatic void take_reply(logic [255:0] word);
+    reply_t reply;
+    reply = decode_reply(word);
+    if (tags_sent.size() == 0) begin
+      fail($sformatf("reply with no command: %s", reply_text(reply)));
+      return;
+    end
+    if (reply.tag != tags_sent[0] || reply.command != TYPE_FLUSH || reply.error)
+      fail($sformatf("reply %s, expected the flush of tag %04h", reply_text(reply), tags_sent[0]));
+    void'(tags_sent.pop_front());
+    while (oldest_open < settled_order.size() && settled_order[oldest_open])
+      oldest_open++;
+    if (oldest_open < flush_order[reply.tag])
+      fail($sformatf("flush reply %04h before the record of packet %0d accepted ahead of it",
+                     reply.tag, oldest_open));
+    reply_cycle.push_back(cycle);
+    flush_replies++;
+  endfunction
+
+  // Every descriptor and word inside at the reset is discarded, so nothing
+  // taken before it may leave afterwards.
+  function automatic void clear_scoreboard();
+    stale_flushes = flushes_taken;
+    stale_replies = flush_replies;
+    stale_records = records;
+    order_of.delete();
+    settled_order.delete();
+    tags_sent.delete();
+    flush_order.delete();
+    reply_cycle.delete();
+    accepted      = 0;
+    oldest_open   = 0;
+    flushes_taken = 0;
+    flush_replies = 0;
+    records       = 0;
+    foreach (reason_count[reason])
+      reason_count[reason] = 0;
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Monitor
+  // ------------------------------------------------------------------------
+  always @(posedge clk) begin
+    cycle++;
+    if (cycle > cycle_limit) begin
+      $display("ERROR cycle %0d: watchdog", cycle);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    taken = desc_valid && desc_ready;
+
+    // Reset phases
+    if (running && !rst_n && !resetting) begin
+      resetting    = 1'b1;
+      reset_edge   = cycle;
+      release_edge = 0;
+    end else if (resetting && rst_n && release_edge == 0) begin
+      release_edge = cycle;
+    end
+
+    // Transfers go on up to R + 2, and a descriptor taken there is lost
+    if (resetting && cycle <= reset_edge + 2) begin
+      reset_taken += int'(taken);
+    end else if (resetting) begin
+      if (cycle == reset_edge + 3) begin
+        clear_scoreboard();
+        export_quiet = 1'b1;
+      end
+      if (desc_ready === 1'b1) begin
+        if (release_edge == 0)
+          fail($sformatf("desc_ready high at R + %0d with rst_n low", cycle - reset_edge));
+        else if (cycle != release_edge + READY_EDGE)
+          fail($sformatf("desc_ready back at D + %0d, not D + %0d", cycle - release_edge, READY_EDGE));
+        ready_edge = cycle;
+        resetting  = 1'b0;
+      end else if (release_edge != 0 && cycle == release_edge + READY_EDGE) begin
+        fail($sformatf("desc_ready still low at D + %0d", READY_EDGE));
+      end
+    end
+
+    if (export_quiet && exp_valid !== 1'b0)
+      fail("exp_valid high after the reset with no descriptor taken since");
+
+    if (running && taken && !resetting) begin
+      export_quiet = 1'b0;
+      accept(desc_data);
+    end
+
+    if (reset_edge == 0 && flushes_taken > 0 && (flushes_taken < flushes || cycle <= last_taken + WINDOW)) begin
+      if (desc_ready !== 1'b1) begin
+        low_run++;
+        if (low_run > low_longest) begin
+          low_longest    = low_run;
+          low_longest_at = cycle;
+        end
+      end else begin
+        low_run = 0;
+      end
+    end
+
+    if (running && exp_valid && exp_ready)
+      case (word_kind(exp_data))
+        KIND_RECORD: take_record(exp_data);
+        KIND_REPLY:  take_reply(exp_data);
+        default:     fail($sformatf("export word of kind %0d", word_kind(exp_data)));
+      endcase
+  end
+
+  // ------------------------------------------------------------------------
+  // Steps
+  // ------------------------------------------------------------------------
+  task automatic wait_sent();
+    @(negedge clk);
+    while (stimulus.size() > 0 || (desc_valid && !taken))
+      @(negedge clk);
+  endtask
+
+  // Four flows in every set of every slice from first_slice on
+  task automatic fill_cache(int first_slice = 0);
+    int   load[SLICES*SETS];
+    int   total;
+    key_t key;
+    int   bucket;
+    foreach (load[index])
+      load[index] = 0;
+    total = 0;
+    while (total < (SLICES - first_slice) * SETS * 4) begin
+      key    = random_key();
+      bucket = int'(slice_of(key, RESET_SEED)) * SETS + int'(set_of(key, RESET_SEED));
+      if (bucket >= first_slice * SETS && load[bucket] < 4) begin
+        load[bucket]++;
+        total++;
+        stimulus.push_back(packet_of(key));
+      end
+    end
+    wait_sent();
+    repeat (200) @(negedge clk);
+    if (records != 0)
+      fail($sformatf("%0d records left while the cache was filled", records));
+  endtask
+
+  task automatic send_flush(logic [15:0] tag);
+    stimulus.push_back(flush_of(tag));
+    wait_sent();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Reset behind parked flushes
+  // ------------------------------------------------------------------------
+  task automatic reset_parked();
+    longint flush_taken;
+    longint drain_start;
+
+    // The first pass still runs, so no flush reply has left
+    while (cycle < last_taken + reset_during)
+      @(negedge clk);
+    if (flushes_taken < 2 || flush_replies != 0)
+      fail($sformatf("no flush parked at the reset: %0d flushes taken, %0d replies",
+                     flushes_taken, flush_replies));
+
+    // Packets are offered up to R + 2 and then withdrawn, which the port
+    // allows, so that no old packet is taken when desc_ready returns.
+    $display("cycle %0d: reset asserted with %0d flushes taken and %0d replies",
+             cycle, flushes_taken, flush_replies);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    saturate   = 1'b0;
+    desc_valid = 1'b0;
+    repeat (RESET_LOW - 3) @(negedge clk);
+    rst_n = 1'b1;
+    while (resetting)
+      @(negedge clk);
+    $display("rst_n low at edge %0d, high at %0d, desc_ready back at %0d",
+             reset_edge, release_edge, ready_edge);
+    $display("%0d flushes taken and %0d replies by R + 2, %0d records exported, %0d descriptors taken from R to R + 2",
+             stale_flushes, stale_replies, stale_records, reset_taken);
+
+    // Slice 0 is left empty, so that its marker comes first. A marker kept
+    // from the other slices' earlier passes would then release the reply
+    // ahead of their records.
+    fill_cache(1);
+    $display("cycle %0d: slices 1 to 3 filled again with %0d flows", cycle, accepted);
+    send_flush(16'hF101);
+    flush_taken = last_taken;
+    drain_start = cycle;
+    while (tags_sent.size() > 0 && cycle - drain_start < DRAIN_LIMIT)
+      @(negedge clk);
+    repeat (QUIET) @(negedge clk);
+
+    if (tags_sent.size() != 0 || flush_replies != 1)
+      fail($sformatf("%0d replies to the flush after the reset", flush_replies));
+    if (order_of.size() != 0)
+      fail($sformatf("%0d flows of the new cache not exported", order_of.size()));
+    if (flush_replies > 0)
+      $display("flush after the reset taken at cycle %0d, reply exported at cycle %0d, %0d cycles later",
+               flush_taken, reply_cycle[0], reply_cycle[0] - flush_taken);
+    $display("%0d descriptors accepted after the reset, %0d records exported (reason 4: %0d, reason 5: %0d), none in the last %0d cycles",
+             accepted, records, reason_count[REASON_FORCED], reason_count[REASON_EVICTED], QUIET);
+    $display("FIGURE reset_ready_edges %0d", ready_edge - release_edge);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run
+  // ------------------------------------------------------------------------
+  initial begin
+    longint drain_start;
+
+    flushes      = 1;
+    between      = 0;
+    reset_during = -1;
+    void'($value$plusargs("flushes=%d", flushes));
+    void'($value$plusargs("between=%d", between));
+    void'($value$plusargs("reset_during=%d", reset_during));
+    case (flushes)
+      1:       figure = "flush_low_single";
+      2:       figure = $sformatf("flush_low_two_%0d", between);
+      3:       figure = "flush_low_three";
+      4:       figure = "flush_low_four";
+      default: figure = $sformatf("flush_low_%0d", flushes);
+    endcase
+    cycle_limit = 20000 + WARM + longint'(between) * (flushes - 1) + WINDOW + DRAIN_LIMIT;
+    if (reset_during >= 0)
+      cycle_limit = 40000 + WARM + longint'(between) * (flushes - 1) + reset_during + DRAIN_LIMIT + QUIET;
+
+    rst_n        = 1'b0;
+    desc_valid   = 1'b0;
+    desc_data    = '0;
+    tick         = 1'b0;
+    exp_ready    = 1'b1;
+    running      = 1'b0;
+    saturate     = 1'b0;
+    taken        = 1'b0;
+    cycle        = 0;
+    errors       = 0;
+    accepted     = 0;
+    oldest_open  = 0;
+    records      = 0;
+    reset_edge   = 0;
+    resetting    = 1'b0;
+    reset_taken  = 0;
+    export_quiet = 1'b0;
+    foreach (reason_count[reason])
+      reason_count[reason] = 0;
+
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    while (desc_ready !== 1'b1)
+      @(negedge clk);
+    running = 1'b1;
+
+    fill_cache();
+    $display("cycle %0d: cache filled with %0d flows", cycle, accepted);
+
+    // New flows of slice 0 through the flushes and the window
+    saturate = 1'b1;
+    repeat (WARM) @(negedge clk);
+    for (int flush = 0; flush < flushes; flush++) begin
+      if (flush > 0)
+        repeat (between) @(negedge clk);
+      send_flush(16'hF001 + 16'(flush));
+    end
+
+    if (reset_during >= 0) begin
+      reset_parked();
+    end else begin
+      while (cycle <= last_taken + WINDOW)
+        @(negedge clk);
+      saturate = 1'b0;
+      wait_sent();
+
+      // Later passes run without updates
+      drain_start = cycle;
+      while (tags_sent.size() > 0 && cycle - drain_start < DRAIN_LIMIT && errors == 0)
+        @(negedge clk);
+      repeat (100) @(negedge clk);
+      if (tags_sent.size() != 0)
+        fail($sformatf("%0d flush replies missing %0d cycles after the traffic stopped",
+                       tags_sent.size(), cycle - drain_start));
+
+      $display("flushes taken from cycle %0d to %0d, window of %0d cycles to %0d",
+               first_taken, last_taken, WINDOW, last_taken + WINDOW);
+      foreach (reply_cycle[index])
+        $display("flush %0d reply exported at cycle %0d, %0d cycles after its flush was taken",
+                 index + 1, reply_cycle[index], reply_cycle[index] - first_taken);
+      $display("%0d descriptors accepted, %0d records exported (reason 4: %0d, reason 5: %0d)",
+               accepted, records, reason_count[REASON_FORCED], reason_count[REASON_EVICTED]);
+      $display("desc_ready low at most %0d cycles in a row, ending at cycle %0d",
+               low_longest, low_longest_at);
+      $display("FIGURE %s %0d", figure, low_longest);
+    end
+
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
