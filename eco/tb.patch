--- a/tb/fmc_top_tb.sv
+++ b/tb/fmc_top_tb.sv
@@ -67,11 +67,14 @@
     longint      order;
     bit          check_data;
     bit          after_command;
+    longint      count_floor;
+    longint      bound_flush;
+    longint      accept_cycle;
   } expected_reply_t;
 
   typedef enum int {PHASE_START, PHASE_HELD, PHASE_SWEEP, PHASE_RUNNING} phase_t;
   typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
-  typedef enum int {GEN_NONE, GEN_LIVE, GEN_NEW, GEN_MIX, GEN_SINGLE, GEN_GROUP} generator_t;
+  typedef enum int {GEN_NONE, GEN_LIVE, GEN_NEW, GEN_MIX, GEN_SINGLE, GEN_GROUP, GEN_NEW_SLICE} generator_t;
 
   fmc_top_model    model;
   string           test_name;
@@ -97,6 +100,7 @@
   key_t            group_keys[$];
   key_t            single_key;
   int              new_percent;
+  logic [1:0]      new_slice;
   int              group_gap;
   int              generator_pause;
   bit              avoid_sets;
@@ -135,6 +139,11 @@
   longint          records_at_reply;
   bit              turn_check;
   int              turn_checks;
+  longint          forced_at_reply[longint];
+  longint          cycle_at_reply[longint];
+  longint          stall_at_reply[longint];
+  longint          last_stall_cycle;
+  int              bounded_reads;
 
   // Export port
   bit              exp_held;
@@ -144,6 +153,9 @@
   longint          window_cycle;
   longint          window_accepted;
   longint          desc_low_cycles;
+  bit              low_track;
+  longint          low_run;
+  longint          low_longest;
   int              lateness_limit;
   int              single_window;
   int              saturated_window;
@@ -281,6 +293,8 @@
         end
       GEN_SINGLE:
         key = single_key;
+      GEN_NEW_SLICE:
+        do key = random_key(); while (key_avoided(key) || slice_of(key, model.seed) != new_slice);
       GEN_GROUP: begin
         key = group_keys[$urandom_range(group_keys.size() - 1)];
         generator_pause = group_gap;
@@ -331,6 +345,9 @@
     foreach (expected[slice])
       expected[slice].delete();
     flush_pending.delete();
+    forced_at_reply.delete();
+    cycle_at_reply.delete();
+    stall_at_reply.delete();
     foreach (visited_cycle[index])
       visited_cycle[index] = -1;
     model.reset();
@@ -376,10 +393,17 @@
     outcome_t    outcome;
     sent_t       sent;
     location_t   location;
+    bit          sure_drop;
 
     key = descriptor_key(word);
     if (flush_pending.size() > 0)
       leave_exact("packet behind a flush");
+
+    // With learn_en = 0, a key with no packet left to export has no record
+    // and none on its way, so its packet is a drop even where the model
+    // no longer follows the design.
+    location  = {slice_of(key, model.seed), set_of(key, model.seed), key};
+    sure_drop = !model.learn_en() && !(flows.exists(location) && flows[location].size() > 0);
     sent.stamp    = model.now;
     sent.bytes    = descriptor_bytes(word);
     sent.flags    = descriptor_flags(word);
@@ -389,8 +413,10 @@
     packets_since_reset++;
     last_packet_order = accepted_total;
     settled = 1'b0;
-    if (outcome == OUTCOME_DROPPED) begin
-      if (!exact)
+    if (exact && sure_drop && outcome != OUTCOME_DROPPED)
+      fail($sformatf("model holds key %028h, whose packets have all been exported", key));
+    if (outcome == OUTCOME_DROPPED || (!exact && sure_drop)) begin
+      if (!exact && !sure_drop)
         fail("learn_en = 0 outside an exactly predicted phase: the bench cannot tell drops");
       drops_since_reset++;
     end else begin
@@ -444,6 +470,27 @@
       if (settled)
         entry.reply.data = statistic_expected(int'(address));
     end
+
+    // A counter read takes its value a few cycles after acceptance, so it
+    // holds at least the records of its reason seen by then. A forced read
+    // behind a flush that waits for an earlier one counts none of the
+    // waiting flush's records, so it holds at most the forced records seen
+    // up to the earlier flush's reply.
+    entry.count_floor  = -1;
+    entry.bound_flush  = -1;
+    entry.accept_cycle = cycle;
+    if (command_type == TYPE_STAT_READ)
+      case (int'(address))
+        STAT_EVICTED: entry.count_floor = reason_count[REASON_EVICTED];
+        STAT_IDLE:    entry.count_floor = reason_count[REASON_IDLE];
+        STAT_ACTIVE:  entry.count_floor = reason_count[REASON_ACTIVE];
+        STAT_FORCED: begin
+          entry.count_floor = reason_count[REASON_FORCED];
+          if (flush_pending.size() >= 2)
+            entry.bound_flush = flush_pending[flush_pending.size() - 2];
+        end
+        default: ;
+      endcase
     if (command_type == TYPE_FLUSH) begin
       flush_pending.push_back(accepted_total);
       if (exact) begin
@@ -486,10 +533,31 @@
     end else if (!want.check_data && got.data[63:48] != 0) begin
       fail($sformatf("counter wider than 48 bits: %s", reply_text(got)));
     end
+    check_counter_bounds(got, want);
     if (got.command == TYPE_FLUSH)
       flush_done(want.order);
   endfunction
 
+  // The upper bound holds only if the waiting flush cannot have been sent
+  // before the read took its value. With the export port ready throughout,
+  // the earlier reply reaches the port within a few cycles of entering the
+  // export queue, which is what releases the waiting flush, so a reply seen
+  // 64 cycles or more after the read was accepted proves it.
+  function automatic void check_counter_bounds(reply_t got, expected_reply_t want);
+    if (want.count_floor >= 0 && longint'(got.data) < want.count_floor)
+      fail($sformatf("counter %0d below the %0d records of its reason already exported: %s",
+                     got.address, want.count_floor, reply_text(got)));
+    if (want.bound_flush < 0 || !forced_at_reply.exists(want.bound_flush))
+      return;
+    if (cycle_at_reply[want.bound_flush] - want.accept_cycle < 64 ||
+        stall_at_reply[want.bound_flush] >= want.accept_cycle)
+      return;
+    bounded_reads++;
+    if (longint'(got.data) > forced_at_reply[want.bound_flush])
+      fail($sformatf("forced counter %0d read behind a waiting flush counts its records, %0d forced before the earlier reply: %s",
+                     got.data, forced_at_reply[want.bound_flush], reply_text(got)));
+  endfunction
+
   // Every packet accepted before the flush must have left before its reply.
   function automatic void flush_done(longint order);
     if (flush_pending.size() == 0 || flush_pending[0] != order) begin
@@ -497,6 +565,9 @@
       return;
     end
     void'(flush_pending.pop_front());
+    forced_at_reply[order] = reason_count[REASON_FORCED];
+    cycle_at_reply[order]  = cycle;
+    stall_at_reply[order]  = last_stall_cycle;
     foreach (flows[location])
       if (flows[location].size() > 0 && flows[location][0].order < order) begin
         fail($sformatf("flush reply before the record of key %028h (packet %0d, flush %0d)",
@@ -743,6 +814,8 @@
         fail("exp_data unknown while valid");
       if (exp_transfer)
         take_word(exp_data);
+      if (!exp_ready)
+        last_stall_cycle = cycle;
       exp_held      = exp_valid === 1'b1 && !exp_ready;
       exp_held_data = exp_data;
 
@@ -756,6 +829,11 @@
       // Descriptor port
       if (desc_ready !== 1'b1)
         desc_low_cycles++;
+      if (low_track) begin
+        low_run = (desc_ready !== 1'b1) ? low_run + 1 : 0;
+        if (low_run > low_longest)
+          low_longest = low_run;
+      end
       if (desc_transfer) begin
         if (descriptor_type(desc_data) == TYPE_PACKET)
           accept_packet(desc_data);
@@ -1404,6 +1482,8 @@
   // Flush against stopped export, back-to-back flushes, saturated export
   task automatic test_flush_stall();
     longint start;
+    longint low_before;
+    longint rate;
     cycle_limit = 700000;
     set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
     tick_period = 16;
@@ -1421,6 +1501,83 @@
     if (!settled)
       fail("back-to-back flushes left records");
 
+    // Five flushes back to back. The fifth meets a full reply queue and
+    // parks when the first reply leaves.
+    ready_mode = READY_ALWAYS;
+    warm_up(1000);
+    repeat (5)
+      command(TYPE_FLUSH, 8'h13);
+    for (int index = 0; index < 300; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    command(TYPE_CFG_READ, ADDR_IDLE);
+    wait_replies(80000);
+
+    // A read behind waiting flushes with the reply queue full must wait
+    // for the first reply and then complete, and so must the packets and
+    // the flush behind it.
+    warm_up(1000);
+    low_before = desc_low_cycles;
+    repeat (4)
+      command(TYPE_FLUSH, 8'h14);
+    command(TYPE_CFG_READ, ADDR_ACTIVE);
+    command(TYPE_FLUSH, 8'h15);
+    for (int index = 0; index < 300; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    command(TYPE_STAT_READ, 8'(STAT_FORCED));
+    wait_replies(80000);
+    $display("reply queue full behind waiting flushes: desc_ready low %0d cycles",
+             desc_low_cycles - low_before);
+    quiesce();
+    flush_and_wait();
+
+    // Flushes that reach the head while slice 0 returns its last credit.
+    // Records are kept out of slice 0, so that its pass ends well before
+    // the others, and bursts of one flow then use up its credits for much
+    // of the time until the first reply. In some rounds the waiting flush
+    // is thus released while they are. A flow held at slice 0 throughout
+    // would stretch each pass to about 260,000 cycles.
+    single_key  = key_in_slice(2'd0);
+    avoid_sets  = 1'b1;
+    avoid_slice = 2'd0;
+    avoid_below = SETS;
+    for (int round = 0; round < 4; round++) begin
+      warm_up(1500);
+      repeat (24)
+        send(packet_of(single_key));
+      command(TYPE_FLUSH, 8'h16);
+      command(TYPE_FLUSH, 8'h17);
+      wait_cycles(1500);
+      start = cycle;
+      while (replies.size() > 1 && cycle - start < 80000) begin
+        repeat (24)
+          send(packet_of(single_key));
+        wait_sent();
+        wait_cycles(4 + $urandom_range(12));
+      end
+      wait_replies();
+    end
+    avoid_sets = 1'b0;
+    quiesce();
+    flush_and_wait();
+
+    // Hashed traffic keeps its rate behind a waiting flush
+    warm_up(2048);
+    new_percent = 3;
+    generator   = GEN_MIX;
+    wait_cycles(500);
+    command(TYPE_FLUSH, 8'h1A);
+    command(TYPE_FLUSH, 8'h1B);
+    open_window();
+    wait_replies(80000);
+    rate = window_rate();
+    $display("two flushes under traffic: %0d descriptors per 1,000 cycles over %0d cycles",
+             rate, cycle - window_cycle);
+    if (rate < 900)
+      fail($sformatf("%0d descriptors per 1,000 cycles behind a waiting flush", rate));
+    stop_traffic();
+    quiesce();
+    flush_and_wait();
+
     // New flows saturate export while old records in protected sets age
     // and a flush runs.
     exact_allowed = 1'b0;
@@ -1449,6 +1606,50 @@
     avoid_sets = 1'b0;
     set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
     final_check();
+    flush_figures();
+  endtask
+
+  // Longest desc_ready low run behind one to four flushes, on a full cache
+  // with a new flow of slice 0 in every cycle. The run is measured from the
+  // first flush to FIGURE_WINDOW cycles after the last, a sample of the
+  // wait behind the first pass, which lasts about 264,000 cycles here.
+  localparam longint FIGURE_WINDOW = 20000;
+
+  task automatic flush_figure(string name, int flushes, int between);
+    exact_allowed = 1'b0;
+    leave_exact("flush figures");
+    ready_mode = READY_ALWAYS;
+    tick_period = 0;
+    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
+    warm_up(SLICES * SETS * 4);
+    cycle_limit = cycle + 4000 + longint'(between) * (flushes - 1) + FIGURE_WINDOW + 400000;
+    new_slice = 2'd0;
+    generator = GEN_NEW_SLICE;
+    wait_cycles(4000);
+    low_run     = 0;
+    low_longest = 0;
+    low_track   = 1'b1;
+    for (int flush = 0; flush < flushes; flush++) begin
+      if (flush > 0)
+        wait_cycles(between);
+      command(TYPE_FLUSH, 8'hF0 + 8'(flush));
+      wait_sent();
+    end
+    wait_cycles(FIGURE_WINDOW);
+    low_track = 1'b0;
+    $display("FIGURE %s %0d", name, low_longest);
+    stop_traffic();
+    wait_replies(400000);
+    final_check();
+  endtask
+
+  task automatic flush_figures();
+    flush_figure("flush_low_single", 1, 0);
+    flush_figure("flush_low_two_0", 2, 0);
+    flush_figure("flush_low_two_60000", 2, 60000);
+    flush_figure("flush_low_two_240000", 2, 240000);
+    flush_figure("flush_low_three", 3, 0);
+    flush_figure("flush_low_four", 4, 0);
   endtask
 
   // Ages past 2^16 and 2^17 ticks, with every way of some sets in use
@@ -1479,8 +1680,9 @@
 
   // Replies and flush ordering at the cases of the protocol models
   task automatic test_protocol();
-    key_t first;
-    key_t second;
+    key_t   first;
+    key_t   second;
+    longint idle_before;
     set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
 
     // Reads of now at edges with and without a tick
@@ -1508,6 +1710,97 @@
     command(TYPE_FLUSH, 8'h62);
     wait_replies(40000);
 
+    // Two to five flushes back to back, commands around them
+    for (int count = 2; count <= 5; count++) begin
+      warm_up(1024);
+      command(TYPE_STAT_READ, 8'(STAT_FORCED));
+      write_register(ADDR_IDLE, {8'h00, TIMEOUT_MAX - 24'(count)});
+      command(TYPE_CFG_READ, ADDR_IDLE);
+      for (int flush = 0; flush < count; flush++) begin
+        command(TYPE_FLUSH, 8'(8'h70 + flush));
+        command(TYPE_STAT_READ, 8'(STAT_FORCED));
+        write_register(ADDR_CONTROL, flush % 2 ? 32'h3 : 32'h2);
+        command(TYPE_CFG_READ, ADDR_CONTROL);
+      end
+      write_register(ADDR_CONTROL, 32'h3);
+      write_register(ADDR_ACTIVE, {8'h00, TIMEOUT_MAX - 24'(count)});
+      command(TYPE_STAT_READ, 8'(STAT_EVICTED));
+      command(TYPE_CFG_READ, ADDR_ACTIVE);
+      wait_replies(80000);
+      if (!settled)
+        fail($sformatf("%0d flushes back to back left records", count));
+      read_everything();
+    end
+    $display("%0d forced counter reads bounded by a waiting flush", bounded_reads);
+    if (bounded_reads == 0)
+      fail("no forced counter read was bounded by a waiting flush");
+    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
+
+    // Packets and learn_en writes between flushes. New keys sent while
+    // learn_en = 0 are certain drops, which final_check counts.
+    warm_up(1024);
+    command(TYPE_FLUSH, 8'h78);
+    for (int index = 0; index < 200; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    write_register(ADDR_CONTROL, 32'h2);
+    for (int index = 0; index < 100; index++)
+      send(packet_of(random_key()));
+    command(TYPE_STAT_READ, 8'(STAT_FORCED));
+    command(TYPE_FLUSH, 8'h79);
+    command(TYPE_STAT_READ, 8'(STAT_FORCED));
+    for (int index = 0; index < 100; index++)
+      send(packet_of(random_key()));
+    write_register(ADDR_CONTROL, 32'h3);
+    for (int index = 0; index < 300; index++)
+      send(packet_of(index % 3 == 0 ? random_key() : live_keys[$urandom_range(live_keys.size() - 1)]));
+    command(TYPE_CFG_READ, ADDR_CONTROL);
+    command(TYPE_FLUSH, 8'h7A);
+    for (int index = 0; index < 100; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    command(TYPE_FLUSH, 8'h7B);
+    command(TYPE_FLUSH, 8'h7C);
+    command(TYPE_STAT_READ, 8'(STAT_DROPPED));
+    wait_replies(80000);
+    if (drops_since_reset < 200)
+      fail($sformatf("%0d drops of 200 new keys sent with learn_en = 0 between flushes",
+                     drops_since_reset));
+    final_check();
+
+    // expire_en and timeouts written behind a waiting flush. With
+    // expire_en = 0 nothing may expire however short the timeouts, and
+    // once it is set again records that the passes did not note expire.
+    warm_up(1024);
+    command(TYPE_FLUSH, 8'h7D);
+    command(TYPE_FLUSH, 8'h7E);
+    expiry_forbidden = 1'b1;
+    write_register(ADDR_CONTROL, 32'h1);
+    write_register(ADDR_IDLE, 32'd2);
+    write_register(ADDR_ACTIVE, 32'd3);
+    for (int index = 0; index < 300; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    command(TYPE_FLUSH, 8'h7F);
+    for (int index = 0; index < 200; index++)
+      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
+    wait_replies(80000);
+    wait_cycles(1000);
+    expiry_forbidden = 1'b0;
+    idle_before      = reason_count[REASON_IDLE];
+    command(TYPE_FLUSH, 8'h80);
+    command(TYPE_FLUSH, 8'h81);
+    write_register(ADDR_CONTROL, 32'h3);
+    write_register(ADDR_IDLE, 32'd40);
+    write_register(ADDR_ACTIVE, 32'd0);
+    generator = GEN_LIVE;
+    wait_replies(80000);
+    wait_cycles(3000);
+    stop_traffic();
+    wait_cycles(1000);
+    if (reason_count[REASON_IDLE] == idle_before)
+      fail("no idle expiry under the timeout written behind a waiting flush");
+    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
+    quiesce();
+    flush_and_wait();
+
     // Receive buffers full while the pass runs
     warm_up(1024);
     ready_mode = READY_NEVER;
@@ -1586,6 +1879,8 @@
     records_at_reply        = 0;
     turn_check              = 1'b0;
     turn_checks             = 0;
+    last_stall_cycle        = 0;
+    bounded_reads           = 0;
     exp_held                = 1'b0;
     exp_held_data           = '0;
     window_cycle            = 0;
