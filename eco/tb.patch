diff -ruN a/model/fmc_ref_pkg.sv b/model/fmc_ref_pkg.sv
--- a/model/fmc_ref_pkg.sv	2026-12-25 04:31:10.298909367 +0000
+++ b/model/fmc_ref_pkg.sv	2026-12-25 04:31:10.313082668 +0000
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_SEED    = 8'h03;
   localparam logic [7:0] ADDR_NOW     = 8'h04;
 
-  localparam logic [1:0]  RESET_CONTROL = 2'b11;
+  localparam logic [2:0]  RESET_CONTROL = 3'b011;
   localparam logic [23:0] RESET_IDLE    = 24'h000400;
   localparam logic [23:0] RESET_ACTIVE  = 24'h004000;
   localparam logic [31:0] RESET_SEED    = 32'hFFFFFFFF;
@@ -40,6 +40,7 @@
 
   localparam logic [2:0] REASON_IDLE    = 3'd1;
   localparam logic [2:0] REASON_ACTIVE  = 3'd2;
+  localparam logic [2:0] REASON_END     = 3'd3;
   localparam logic [2:0] REASON_FORCED  = 3'd4;
   localparam logic [2:0] REASON_EVICTED = 3'd5;
 
@@ -49,6 +50,10 @@
 
   localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
 
+  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
+  localparam logic [7:0] FLAG_FIN     = 8'h01;
+  localparam logic [7:0] FLAG_RST     = 8'h04;
+
   typedef logic [111:0] key_t;
 
   typedef struct {
@@ -133,6 +138,19 @@
     return value <= {8'h00, TIMEOUT_MAX};
   endfunction
 
+  // End of flow detected
+  function automatic bit end_seen(record_t entry);
+    return entry.key[103:96] == PROTOCOL_TCP && (entry.flags & (FLAG_FIN | FLAG_RST)) != 0;
+  endfunction
+
+  // The reason that a record leaves with, from the reason that its slice
+  // gave and the end_detect_en that the export queue sampled.
+  function automatic logic [2:0] export_reason(record_t entry, bit end_detect);
+    if (end_detect && entry.reason == REASON_IDLE && end_seen(entry))
+      return REASON_END;
+    return entry.reason;
+  endfunction
+
   // ------------------------------------------------------------------------
   // Descriptors
   // ------------------------------------------------------------------------
@@ -527,7 +545,7 @@
   class fmc_top_model;
 
     fmc_slice_model slice [SLICES];
-    logic [1:0]     control;
+    logic [2:0]     control;
     logic [23:0]    idle_timeout;
     logic [23:0]    active_timeout;
     logic [31:0]    seed;
@@ -559,6 +577,10 @@
       return control[1];
     endfunction
 
+    function bit end_detect_en();
+      return control[2];
+    endfunction
+
     // Called for each edge that samples tick high, before a descriptor taken
     // at the same edge, which is then stamped with the advanced count.
     function void advance(int unsigned ticks = 1);
@@ -596,7 +618,7 @@
       case (command_type)
         TYPE_CFG_WRITE:
           case (address)
-            ADDR_CONTROL: control = wdata[1:0];
+            ADDR_CONTROL: control = wdata[2:0];
             ADDR_IDLE:
               if (timeout_legal(wdata)) idle_timeout = wdata[23:0];
               else reply.error = 1'b1;
@@ -608,7 +630,7 @@
           endcase
         TYPE_CFG_READ:
           case (address)
-            ADDR_CONTROL: reply.data = {62'd0, control};
+            ADDR_CONTROL: reply.data = {61'd0, control};
             ADDR_IDLE:    reply.data = {40'd0, idle_timeout};
             ADDR_ACTIVE:  reply.data = {40'd0, active_timeout};
             ADDR_SEED:    reply.data = {32'd0, seed};
diff -ruN a/tb/fmc_top_tb.sv b/tb/fmc_top_tb.sv
--- a/tb/fmc_top_tb.sv	2026-12-25 04:31:10.293910535 +0000
+++ b/tb/fmc_top_tb.sv	2026-12-25 04:31:10.642856011 +0000
@@ -70,6 +70,8 @@
     longint      count_floor;
     longint      bound_flush;
     longint      accept_cycle;
+    bit          control_write;
+    bit          end_detect;
   } expected_reply_t;
 
   typedef enum int {PHASE_START, PHASE_HELD, PHASE_SWEEP, PHASE_RUNNING} phase_t;
@@ -145,6 +147,17 @@
   longint          last_stall_cycle;
   int              bounded_reads;
 
+  // end_detect_en at the export port
+  bit              end_detect_port;
+  int              end_detect_pending[2];
+
+  // Records of the end reason cases
+  bit              case_watch;
+  record_t         case_seen[key_t][$];
+  bit              stamp_watch;
+  logic [23:0]     last_stamp[key_t];
+  bit              drop_keys[key_t];
+
   // Export port
   bit              exp_held;
   logic [255:0]    exp_held_data;
@@ -363,6 +376,9 @@
     timeout_change_now   = model.now;
     foreach (reason_count[reason])
       reason_count[reason] = 0;
+    end_detect_port       = model.end_detect_en();
+    end_detect_pending[0] = 0;
+    end_detect_pending[1] = 0;
   endfunction
 
   function automatic void collect_predictions();
@@ -405,6 +421,8 @@
     location  = {slice_of(key, model.seed), set_of(key, model.seed), key};
     sure_drop = !model.learn_en() && !(flows.exists(location) && flows[location].size() > 0);
     sent.stamp    = model.now;
+    if (stamp_watch)
+      last_stamp[key] = model.now;
     sent.bytes    = descriptor_bytes(word);
     sent.flags    = descriptor_flags(word);
     sent.order = accepted_total;
@@ -432,7 +450,7 @@
       STAT_CREATED: return 64'(records_since_reset);
       STAT_DROPPED: return 64'(drops_since_reset);
       STAT_EVICTED: return 64'(reason_count[REASON_EVICTED]);
-      STAT_IDLE:    return 64'(reason_count[REASON_IDLE]);
+      STAT_IDLE:    return 64'(reason_count[REASON_IDLE] + reason_count[REASON_END]);
       STAT_ACTIVE:  return 64'(reason_count[REASON_ACTIVE]);
       STAT_FORCED:  return 64'(reason_count[REASON_FORCED]);
       default:      return 64'(packets_since_reset);
@@ -460,6 +478,10 @@
       active_floor       = lower_timeout(active_floor, model.active_timeout);
       timeout_change_now = model.now;
     end
+    entry.control_write = command_type == TYPE_CFG_WRITE && address == ADDR_CONTROL && !entry.reply.error;
+    entry.end_detect    = model.end_detect_en();
+    if (entry.control_write)
+      end_detect_pending[entry.end_detect]++;
     entry.order         = accepted_total;
     entry.check_data    = 1'b1;
     entry.after_command = last_command_order == accepted_total - 1;
@@ -482,7 +504,7 @@
     if (command_type == TYPE_STAT_READ)
       case (int'(address))
         STAT_EVICTED: entry.count_floor = reason_count[REASON_EVICTED];
-        STAT_IDLE:    entry.count_floor = reason_count[REASON_IDLE];
+        STAT_IDLE:    entry.count_floor = reason_count[REASON_IDLE] + reason_count[REASON_END];
         STAT_ACTIVE:  entry.count_floor = reason_count[REASON_ACTIVE];
         STAT_FORCED: begin
           entry.count_floor = reason_count[REASON_FORCED];
@@ -514,6 +536,13 @@
     end
     want = replies.pop_front();
 
+    // Records behind this reply were written into the export queue after
+    // the control write was applied.
+    if (want.control_write) begin
+      end_detect_pending[want.end_detect]--;
+      end_detect_port = want.end_detect;
+    end
+
     // Round-robin export: once a reply is granted, the next one waiting in
     // the reply queue follows after at most one record of each slice.
     if (turn_check && want.after_command) begin
@@ -602,6 +631,13 @@
     end
   endfunction
 
+  // end_detect_en as the export queue may have sampled it for a record
+  // that leaves now: the value after the last control reply, or the value
+  // of a control write whose reply has not left yet.
+  function automatic bit end_detect_possible(bit value);
+    return end_detect_port == value || end_detect_pending[value] > 0;
+  endfunction
+
   function automatic void check_record(logic [255:0] word);
     record_t     got;
     location_t   location;
@@ -616,11 +652,21 @@
     records_since_reset++;
     if (word[253] != 1'b0)
       fail($sformatf("record bit 253 set: %s", record_text(got)));
-    if (!(got.reason inside {REASON_IDLE, REASON_ACTIVE, REASON_FORCED, REASON_EVICTED})) begin
+    if (!(got.reason inside {REASON_IDLE, REASON_ACTIVE, REASON_END, REASON_FORCED, REASON_EVICTED})) begin
       fail($sformatf("end reason %0d: %s", got.reason, record_text(got)));
       return;
     end
     reason_count[got.reason]++;
+    if (case_watch)
+      case_seen[got.key].push_back(got);
+
+    // Idle records with FIN or RST
+    if (got.reason == REASON_END && !end_seen(got))
+      fail($sformatf("end reason 3 without TCP FIN or RST: %s", record_text(got)));
+    else if (got.reason == REASON_END && !end_detect_possible(1'b1))
+      fail($sformatf("end reason 3 while end_detect_en is 0: %s", record_text(got)));
+    if (got.reason == REASON_IDLE && end_seen(got) && !end_detect_possible(1'b0))
+      fail($sformatf("end reason 1 on TCP FIN or RST while end_detect_en is 1: %s", record_text(got)));
 
     // Contents: a record holds the oldest packets of its flow at its place.
     location = {got.slice, got.set, got.key};
@@ -649,10 +695,10 @@
     // End reasons
     bucket = int'(got.slice) * SETS + int'(got.set);
     case (got.reason)
-      REASON_IDLE, REASON_ACTIVE: begin
+      REASON_IDLE, REASON_END, REASON_ACTIVE: begin
         if (expiry_forbidden || exact)
           fail($sformatf("expiry where none can happen: %s", record_text(got)));
-        if (got.reason == REASON_IDLE &&
+        if (got.reason != REASON_ACTIVE &&
             !timeout_reached(model.now, got.last, idle_floor))
           fail($sformatf("idle expiry at now %0d before timeout %0d: %s", model.now,
                          idle_floor, record_text(got)));
@@ -668,7 +714,7 @@
             {1'b0, model.active_timeout})
           fail($sformatf("active expiry where idle timeout %0d came first: %s",
                          model.idle_timeout, record_text(got)));
-        if (got.reason == REASON_IDLE && avoid_sets && got.slice == avoid_slice &&
+        if (got.reason != REASON_ACTIVE && avoid_sets && got.slice == avoid_slice &&
             int'(got.set) < avoid_below)
           protected_idle++;
       end
@@ -724,6 +770,13 @@
 
     repeat (count)
       void'(flows[location].pop_front());
+
+    // A packet sent with learn_en = 0 behind the expiry of its record is
+    // dropped.
+    if (drop_keys.exists(got.key) && flows[location].size() > 0) begin
+      drops_since_reset += flows[location].size();
+      flows[location].delete();
+    end
   endfunction
 
   function automatic void take_word(logic [255:0] word);
@@ -1831,6 +1884,449 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // End reason 3
+  // ------------------------------------------------------------------------
+  int         race_placed[2][3];
+  key_t       case_keys[$];
+  logic [2:0] case_want[$];
+  string      case_label[$];
+  int         case_load[SLICES*SETS];
+
+  function automatic void start_cases();
+    case_keys.delete();
+    case_want.delete();
+    case_label.delete();
+    case_seen.delete();
+    foreach (case_load[bucket])
+      case_load[bucket] = 0;
+    case_watch = 1'b1;
+  endfunction
+
+  // A key of the protocol in a set that no other case of the group uses
+  function automatic key_t flow_key(logic [7:0] protocol, logic [7:0] ingress = 8'($urandom));
+    key_t key;
+    int   bucket;
+    do begin
+      key          = random_key();
+      key[103:96]  = protocol;
+      key[111:104] = ingress;
+      bucket       = int'(slice_of(key, model.seed)) * SETS + int'(set_of(key, model.seed));
+    end while (case_load[bucket] != 0);
+    case_load[bucket] = 1;
+    return key;
+  endfunction
+
+  function automatic key_t flow_key_in(logic [7:0] protocol, logic [1:0] slice, logic [7:0] set);
+    key_t key;
+    do begin
+      key         = random_key();
+      key[103:96] = protocol;
+    end while (slice_of(key, model.seed) != slice || set_of(key, model.seed) != set);
+    return key;
+  endfunction
+
+  function automatic logic [191:0] flagged_packet(key_t key, logic [7:0] flags);
+    logic [63:0] junk;
+    junk = {$urandom, $urandom};
+    return packet_descriptor(key, 16'(40 + $urandom_range(1478)), flags, junk[51:0]);
+  endfunction
+
+  // Sends the packets of one case: the first with first_flags, the others
+  // with last_flags.
+  function automatic key_t flow_case(string label, logic [7:0] protocol, logic [7:0] first_flags,
+                                     logic [7:0] last_flags, int packets, logic [2:0] want,
+                                     logic [7:0] ingress = 8'($urandom));
+    key_t key;
+    key = flow_key(protocol, ingress);
+    for (int index = 0; index < packets; index++)
+      stimulus.push_back(flagged_packet(key, index == 0 ? first_flags : last_flags));
+    add_case(label, key, want);
+    return key;
+  endfunction
+
+  function automatic void add_case(string label, key_t key, logic [2:0] want);
+    case_keys.push_back(key);
+    case_want.push_back(want);
+    case_label.push_back(label);
+  endfunction
+
+  function automatic bit case_pending(key_t key);
+    location_t location;
+    location = {slice_of(key, model.seed), set_of(key, model.seed), key};
+    return !case_seen.exists(key) || (flows.exists(location) && flows[location].size() > 0);
+  endfunction
+
+  // Waits until every case key has left with all of its packets.
+  task automatic wait_cases(int limit);
+    int  waited = 0;
+    bit  pending;
+    wait_sent();
+    do begin
+      pending = 1'b0;
+      foreach (case_keys[index])
+        if (case_pending(case_keys[index]))
+          pending = 1'b1;
+      if (pending) begin
+        wait_cycles(16);
+        waited += 16;
+      end
+    end while (pending && waited < limit);
+    foreach (case_keys[index])
+      if (case_pending(case_keys[index]))
+        fail($sformatf("%s: key %028h not exported after %0d cycles", case_label[index],
+                       case_keys[index], limit));
+  endtask
+
+  // The first record of each case key must have its reason.
+  function automatic void check_cases(string group);
+    int passed = 0;
+    foreach (case_keys[index]) begin
+      if (!case_seen.exists(case_keys[index]) || case_seen[case_keys[index]].size() == 0)
+        continue;
+      if (case_seen[case_keys[index]][0].reason != case_want[index])
+        fail($sformatf("%s, %s: reason %0d, expected %0d: %s", group, case_label[index],
+                       case_seen[case_keys[index]][0].reason, case_want[index],
+                       record_text(case_seen[case_keys[index]][0])));
+      else
+        passed++;
+    end
+    $display("end reason %s: %0d of %0d cases", group, passed, case_keys.size());
+  endfunction
+
+  task automatic read_control(logic [2:0] value);
+    command(TYPE_CFG_READ, ADDR_CONTROL);
+    wait_replies();
+    if (model.control != value)
+      fail($sformatf("model control %0h, expected %0h", model.control, value));
+  endtask
+
+  // Idle expiry with FIN, RST or neither, by protocol
+  task automatic end_idle_cases(bit enabled);
+    logic [2:0] seen;
+    string      group;
+    seen  = enabled ? REASON_END : REASON_IDLE;
+    group = enabled ? "idle, bit 1" : "idle, bit 0";
+    set_timeouts(24'd16, 24'd0);
+    write_register(ADDR_CONTROL, enabled ? 32'h7 : 32'h3);
+    wait_replies();
+    start_cases();
+    void'(flow_case("TCP FIN", PROTOCOL_TCP, FLAG_FIN, 8'h00, 1, seen));
+    void'(flow_case("TCP RST", PROTOCOL_TCP, FLAG_RST, 8'h00, 1, seen));
+    void'(flow_case("TCP FIN and RST", PROTOCOL_TCP, FLAG_FIN | FLAG_RST, 8'h00, 1, seen));
+    void'(flow_case("TCP FIN in the last packet", PROTOCOL_TCP, 8'h02, 8'h11, 3, seen));
+    void'(flow_case("TCP RST in the first packet", PROTOCOL_TCP, 8'h14, 8'h10, 2, seen));
+    void'(flow_case("TCP RST among all flags", PROTOCOL_TCP, 8'hFC, 8'h00, 1, seen));
+    void'(flow_case("TCP SYN and ACK", PROTOCOL_TCP, 8'h12, 8'h18, 2, REASON_IDLE));
+    void'(flow_case("TCP every flag but FIN and RST", PROTOCOL_TCP, 8'hFA, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("TCP no flags", PROTOCOL_TCP, 8'h00, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("UDP FIN and RST", 8'd17, 8'h05, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("UDP FIN, ingress 6", 8'd17, FLAG_FIN, 8'h00, 1, REASON_IDLE, 8'd6));
+    void'(flow_case("protocol 2 FIN and RST", 8'd2, 8'h05, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("protocol 4 FIN and RST", 8'd4, 8'h05, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("protocol 7 FIN and RST", 8'd7, 8'h05, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("protocol 0x86 FIN and RST", 8'h86, 8'h05, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("protocol 0x0E FIN", 8'h0E, FLAG_FIN, 8'h00, 1, REASON_IDLE));
+    void'(flow_case("protocol 0 RST", 8'h00, FLAG_RST, 8'h00, 1, REASON_IDLE));
+    wait_cases(6000);
+    check_cases(group);
+  endtask
+
+  // Reasons other than idle keep their code whatever the flags.
+  task automatic end_other_cases(bit enabled);
+    logic [2:0] seen;
+    string      group;
+    key_t       full[$];
+    key_t       kept;
+    longint     start;
+    logic [1:0] slice;
+    logic [7:0] set;
+    seen  = enabled ? REASON_END : REASON_IDLE;
+    group = enabled ? "other, bit 1" : "other, bit 0";
+    write_register(ADDR_CONTROL, enabled ? 32'h7 : 32'h3);
+    wait_replies();
+    start_cases();
+
+    // Active timeout alone
+    set_timeouts(24'd0, 24'd16);
+    void'(flow_case("TCP FIN, active timeout", PROTOCOL_TCP, FLAG_FIN, 8'h00, 1, REASON_ACTIVE));
+    void'(flow_case("TCP RST, active timeout", PROTOCOL_TCP, FLAG_RST, FLAG_RST, 2, REASON_ACTIVE));
+    wait_cases(6000);
+
+    // Active timeout on a flow hit until it leaves. Later packets carry
+    // ACK alone, so that a record they create idles out with reason 1.
+    set_timeouts(24'd64, 24'd24);
+    kept = flow_case("TCP FIN hit through its active timeout", PROTOCOL_TCP, FLAG_FIN, 8'h00, 1,
+                     REASON_ACTIVE);
+    start = cycle;
+    while (!case_seen.exists(kept) && cycle - start < 6000) begin
+      send(flagged_packet(kept, 8'h10));
+      wait_cycles(16);
+    end
+    wait_cases(6000);
+
+    // Both timeouts reached at the visit: the slice reports idle
+    set_timeouts(24'd16, 24'd16);
+    void'(flow_case("TCP FIN, both timeouts", PROTOCOL_TCP, FLAG_FIN, 8'h00, 1, seen));
+    void'(flow_case("TCP RST over 3 packets, both timeouts", PROTOCOL_TCP, 8'h10, FLAG_RST, 3, seen));
+    void'(flow_case("UDP FIN, both timeouts", 8'd17, FLAG_FIN, 8'h00, 1, REASON_IDLE));
+    wait_cases(6000);
+
+    // Flush
+    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
+    void'(flow_case("TCP FIN, flush", PROTOCOL_TCP, FLAG_FIN, 8'h00, 1, REASON_FORCED));
+    void'(flow_case("TCP RST, flush", PROTOCOL_TCP, FLAG_RST, 8'h00, 1, REASON_FORCED));
+    flush_and_wait();
+
+    // Eviction: four TCP records with FIN fill a set, and a fifth key
+    // takes one way.
+    slice = 2'($urandom);
+    set   = 8'($urandom);
+    full.delete();
+    for (int index = 0; index < 4; index++) begin
+      full.push_back(flow_key_in(PROTOCOL_TCP, slice, set));
+      send(flagged_packet(full[index], FLAG_FIN | 8'h10));
+    end
+    wait_sent();
+    wait_cycles(100);
+    send(flagged_packet(flow_key_in(PROTOCOL_TCP, slice, set), FLAG_FIN));
+    wait_sent();
+    wait_cycles(200);
+    flush_and_wait();
+    begin
+      int evicted = 0;
+      int forced  = 0;
+      foreach (full[index])
+        if (case_seen.exists(full[index]))
+          case (case_seen[full[index]][0].reason)
+            REASON_EVICTED: evicted++;
+            REASON_FORCED:  forced++;
+            default: fail($sformatf("%s, TCP FIN in a full set: %s", group,
+                                    record_text(case_seen[full[index]][0])));
+          endcase
+      $display("end reason %s: %0d evicted and %0d flushed of 4 TCP FIN records in one set",
+               group, evicted, forced);
+      if (evicted != 1 || forced != 3)
+        fail($sformatf("%s: %0d of 4 TCP FIN records in a full set evicted, %0d flushed",
+                       group, evicted, forced));
+    end
+    check_cases(group);
+  endtask
+
+  // control written with the export port stopped and the export queue
+  // full. Records that leave before the reply of the write may carry
+  // either value, which check_record allows; records created after the
+  // write must carry the new one.
+  task automatic end_in_flight(bit flush_waiting);
+    key_t   early_keys[$];
+    key_t   late_keys[$];
+    int     count[8];
+    string  group;
+    group = flush_waiting ? "in flight, flush waiting" : "in flight";
+    set_timeouts(24'd16, 24'd0);
+    write_register(ADDR_CONTROL, flush_waiting ? 32'h3 : 32'h7);
+    wait_replies();
+    start_cases();
+    ready_mode = READY_NEVER;
+    early_keys.delete();
+    late_keys.delete();
+    for (int index = 0; index < 320; index++) begin
+      early_keys.push_back(flow_key(PROTOCOL_TCP));
+      send(flagged_packet(early_keys[index], index % 2 ? FLAG_FIN : FLAG_RST));
+    end
+    wait_cycles(3000);
+    if (flush_waiting) begin
+      command(TYPE_FLUSH, 8'h30);
+      command(TYPE_FLUSH, 8'h31);
+    end
+    write_register(ADDR_CONTROL, flush_waiting ? 32'h7 : 32'h3);
+    for (int index = 0; index < 32; index++) begin
+      late_keys.push_back(flow_key(PROTOCOL_TCP));
+      send(flagged_packet(late_keys[index], FLAG_FIN));
+    end
+
+    // The port may stop taking descriptors once the eviction buffers are
+    // full, so the wait is bounded while export is stopped.
+    for (int waited = 0; waited < 2000 && stimulus.size() > 32; waited += 16)
+      wait_cycles(16);
+    $display("end reason %s: control write %s with the export port stopped", group,
+             stimulus.size() <= 32 ? "accepted" : "still held");
+    wait_cycles(2000);
+    ready_mode = READY_ALWAYS;
+    wait_replies(40000);
+    foreach (early_keys[index])
+      add_case("before the write", early_keys[index], 3'd0);
+    foreach (late_keys[index])
+      add_case("after the write", late_keys[index], 3'd0);
+    wait_cases(8000);
+
+    foreach (count[reason])
+      count[reason] = 0;
+    foreach (early_keys[index])
+      if (case_seen.exists(early_keys[index]))
+        count[case_seen[early_keys[index]][0].reason]++;
+    $display("end reason %s: created before the write, %0d left with 1, %0d with 3, %0d with 4, %0d with 5",
+             group, count[1], count[3], count[4], count[5]);
+    foreach (count[reason])
+      count[reason] = 0;
+    foreach (late_keys[index])
+      if (case_seen.exists(late_keys[index])) begin
+        count[case_seen[late_keys[index]][0].reason]++;
+        if (case_seen[late_keys[index]][0].reason != (flush_waiting ? REASON_END : REASON_IDLE) &&
+            case_seen[late_keys[index]][0].reason != REASON_FORCED)
+          fail($sformatf("%s, created after the write: %s", group,
+                         record_text(case_seen[late_keys[index]][0])));
+      end
+    $display("end reason %s: created after the write, %0d left with 1, %0d with 3, %0d with 4",
+             group, count[1], count[3], count[4]);
+  endtask
+
+  // A FIN packet that meets the idle expiry of its record. Records of ACK
+  // alone are created one per cycle, and each gets a FIN packet at an idle
+  // age of the timeout plus offset ticks, one tick being one read slot. The
+  // packet either updates the record, which then leaves with 3, or the
+  // record leaves first with 1 and the packet creates a new record with 3,
+  // or is dropped with learn_en = 0. The timeout is longer than the burst
+  // of first packets, so that the FIN packets follow them in the same
+  // spacing.
+  task automatic end_race(int offset, bit learn);
+    localparam int RACE_TIMEOUT = 300;
+    key_t        keys[$];
+    logic [23:0] first[key_t];
+    logic [23:0] start_now;
+    int          merged[3];
+    int          split[3];
+    int          elsewhere;
+    int          age_offset;
+    record_t     seen[$];
+    tick_period = 2;
+    set_timeouts(24'(RACE_TIMEOUT), 24'd0);
+    write_register(ADDR_CONTROL, 32'h7);
+    wait_replies();
+    start_cases();
+    stamp_watch = 1'b1;
+    last_stamp.delete();
+    keys.delete();
+    for (int index = 0; index < 512; index++) begin
+      keys.push_back(flow_key(PROTOCOL_TCP));
+      send(flagged_packet(keys[index], 8'h10));
+    end
+    wait_sent();
+    foreach (keys[index])
+      first[keys[index]] = last_stamp[keys[index]];
+    if (!learn) begin
+      write_register(ADDR_CONTROL, 32'h6);
+      foreach (keys[index])
+        drop_keys[keys[index]] = 1'b1;
+    end
+    start_now = first[keys[0]] + 24'(RACE_TIMEOUT + offset);
+    if (age(start_now, model.now) > 24'(RACE_TIMEOUT))
+      fail($sformatf("race: now %0d already past the FIN burst at %0d", model.now, start_now));
+    while (age(start_now, model.now) > 24'd0 && age(start_now, model.now) <= 24'(RACE_TIMEOUT))
+      @(negedge clk);
+    foreach (keys[index])
+      send(flagged_packet(keys[index], 8'h11));
+    wait_sent();
+    foreach (keys[index])
+      add_case("race", keys[index], 3'd0);
+    wait_cases(8000);
+
+    // Outcomes by the idle age that each FIN packet met
+    foreach (merged[index]) begin
+      merged[index] = 0;
+      split[index]  = 0;
+    end
+    elsewhere = 0;
+    foreach (keys[index]) begin
+      age_offset = int'(age(last_stamp[keys[index]], first[keys[index]])) - RACE_TIMEOUT;
+      seen       = case_seen[keys[index]];
+      if (seen.size() == 1 && seen[0].packets == 2 && seen[0].reason == REASON_END) begin
+        if (age_offset >= -1 && age_offset <= 1)
+          merged[age_offset + 1]++;
+        else
+          elsewhere++;
+      end else if ((seen.size() == 1 && !learn && seen[0].packets == 1 && seen[0].reason == REASON_IDLE) ||
+                   (seen.size() == 2 && learn && seen[0].packets == 1 && seen[0].reason == REASON_IDLE &&
+                    seen[1].packets == 1 && seen[1].reason == REASON_END)) begin
+        if (age_offset >= -1 && age_offset <= 1)
+          split[age_offset + 1]++;
+        else
+          elsewhere++;
+      end else begin
+        fail($sformatf("race, learn_en %0d: %0d records, the first %s", learn, seen.size(),
+                       seen.size() > 0 ? record_text(seen[0]) : "none"));
+      end
+    end
+    for (int index = 0; index < 3; index++)
+      $display("end reason race, learn_en %0d, FIN at idle age timeout %0d: %0d updated, %0d expired first",
+               learn, index - 1, merged[index], split[index]);
+    $display("end reason race, learn_en %0d: %0d FIN packets at other ages", learn, elsewhere);
+    foreach (merged[index])
+      race_placed[learn][index] += merged[index] + split[index];
+    stamp_watch = 1'b0;
+    drop_keys.delete();
+    write_register(ADDR_CONTROL, 32'h7);
+    wait_replies();
+    tick_period = 4;
+  endtask
+
+  task automatic test_end_reason();
+    exact_allowed = 1'b0;
+    leave_exact("end reason run");
+    tick_period = 4;
+
+    // Read-back of end_detect_en and its reset
+    read_control(3'h3);
+    write_register(ADDR_CONTROL, 32'h7);
+    read_control(3'h7);
+    write_register(ADDR_CONTROL, 32'h3);
+    read_control(3'h3);
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFC);
+    read_control(3'h4);
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    read_control(3'h7);
+    reset_dut(8);
+    read_control(3'h3);
+
+    // The rewrite by case
+    end_idle_cases(1'b1);
+    end_idle_cases(1'b0);
+    end_other_cases(1'b1);
+    end_other_cases(1'b0);
+    case_watch = 1'b0;
+
+    // Replies whose read data has bits 0 to 2 set, and the idle counter
+    // with reason 1 and reason 3 records in it
+    write_register(ADDR_CONTROL, 32'h7);
+    write_register(ADDR_IDLE, 32'h0000_0F07);
+    write_register(ADDR_ACTIVE, 32'h0000_0007);
+    quiesce();
+    flush_and_wait();
+    read_everything();
+    $display("end reason counts: %0d idle, %0d end of flow detected", reason_count[REASON_IDLE],
+             reason_count[REASON_END]);
+    if (reason_count[REASON_END] == 0 || reason_count[REASON_IDLE] == 0)
+      fail("idle counter read without both reason 1 and reason 3 records");
+
+    end_in_flight(1'b0);
+    end_in_flight(1'b1);
+    case_watch = 1'b0;
+
+    foreach (race_placed[learn, index])
+      race_placed[learn][index] = 0;
+    for (int offset = -1; offset <= 1; offset++) begin
+      end_race(offset, 1'b1);
+      end_race(offset, 1'b0);
+    end
+    case_watch = 1'b0;
+    foreach (race_placed[learn, index])
+      if (race_placed[learn][index] == 0)
+        fail($sformatf("race, learn_en %0d: no FIN packet at idle age timeout %0d", learn, index - 1));
+
+    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
+    final_check();
+  endtask
+
+  // ------------------------------------------------------------------------
   // Run
   // ------------------------------------------------------------------------
   initial begin
@@ -1881,6 +2377,8 @@
     turn_checks             = 0;
     last_stall_cycle        = 0;
     bounded_reads           = 0;
+    case_watch              = 1'b0;
+    stamp_watch             = 1'b0;
     exp_held                = 1'b0;
     exp_held_data           = '0;
     window_cycle            = 0;
@@ -1919,6 +2417,7 @@
       "flush_stall":   test_flush_stall();
       "protocol":      test_protocol();
       "long_ages":     test_long_ages();
+      "end_reason":    test_end_reason();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
