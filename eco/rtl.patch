--- a/rtl/fmc_dispatch.sv
+++ b/rtl/fmc_dispatch.sv
@@ -82,9 +82,13 @@
   logic         credits_full;
 
   logic         flush_outstanding;
+  logic [2:0]   flush_waiting;
   logic         packet_go;
   logic         flush_go;
-  logic         command_go;
+  logic         flush_park;
+  logic         flush_blocked;
+  logic         waiting_go;
+  logic         reply_push;
   logic         fire;
   logic         broadcast_load;
   logic         broadcast_clk;
@@ -168,12 +172,20 @@
     assign credit_available[k] = (credit_count[k] != 4'd0);
   end
 
-  // A second flush waits here until the reply of the first has left the
-  // reply queue, because the export side counts one marker per slice.
-  assign packet_go  = head_valid & head_packet & credit_available[head_slice];
-  assign flush_go   = head_valid & head_flush & (&credit_available) & ~flush_outstanding & reply_ready;
-  assign command_go = head_valid & ~head_packet & ~head_flush & reply_ready;
-  assign fire       = packet_go | flush_go | command_go;
+  // A flush that meets an outstanding or waiting flush is parked: its reply
+  // is queued and the entries behind it go on. Parked flushes are sent one
+  // at a time once the reply of the previous one has left the reply queue,
+  // because the export side counts one marker per slice.
+  assign flush_blocked = flush_outstanding | (flush_waiting != 3'd0);
+  assign waiting_go    = (flush_waiting != 3'd0) & ~flush_outstanding & (&credit_available);
+  assign packet_go     = head_valid & head_packet & credit_available[head_slice] & ~waiting_go;
+  assign flush_go      = head_valid & head_flush & ~flush_blocked & (&credit_available) & reply_ready;
+  assign flush_park    = head_valid & head_flush & flush_blocked & reply_ready;
+
+  // Every entry but a packet leaves with a reply: a command, a flush sent
+  // at once and a parked flush.
+  assign reply_push = head_valid & ~head_packet & reply_ready & (~head_flush | flush_blocked | (&credit_available));
+  assign fire       = packet_go | reply_push;
 
   // Queue pointers
   always_ff @(posedge clk) begin
@@ -197,7 +209,7 @@
 
   // Slice credits
   for (genvar k = 0; k < 4; k++) begin : g_credit
-    assign credit_take[k] = flush_go | (packet_go & (head_slice == 2'(k)));
+    assign credit_take[k] = flush_go | waiting_go | (packet_go & (head_slice == 2'(k)));
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -205,7 +217,12 @@
         credit_count[k]  <= 4'd0;
       end else begin
         credit_return[k] <= upd_credit[k];
-        credit_count[k]  <= credit_count[k] + 4'(credit_return[k]) - 4'(credit_take[k]);
+        // The late take selects between counts made from registers
+        case ({credit_return[k], credit_take[k]})
+          2'b10:   credit_count[k] <= credit_count[k] + 4'd1;
+          2'b01:   credit_count[k] <= credit_count[k] - 4'd1;
+          default: credit_count[k] <= credit_count[k];
+        endcase
       end
     end
   end
@@ -229,13 +246,29 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flush_outstanding <= 1'b0;
-    end else if (flush_go) begin
+    end else if (flush_go | waiting_go) begin
       flush_outstanding <= 1'b1;
     end else if (flush_done) begin
       flush_outstanding <= 1'b0;
     end
   end
 
+  // Parked flushes
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_waiting <= 3'd0;
+    end else begin
+      flush_waiting <= flush_waiting + 3'(flush_park) - 3'(waiting_go);
+    end
+  end
+
+  // The outstanding flush and every waiting one hold a reply queue entry.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (flush_waiting + 3'(flush_outstanding) <= 3'd4);
+    end
+  end
+
   // Broadcast registers
   // Repeater stages toward the slices, if flat timing needs them, belong
   // after these registers and must be added on all four paths alike.
@@ -247,7 +280,7 @@
     end
   end
 
-  assign broadcast_load = packet_go | flush_go;
+  assign broadcast_load = packet_go | flush_go | waiting_go;
 
   fmc_clock_gate u_broadcast_gate (
     .clk         (clk),
@@ -257,7 +290,7 @@
   );
 
   always_ff @(posedge broadcast_clk) begin
-    upd_flush <= head_flush;
+    upd_flush <= head_flush | waiting_go;
     upd_learn <= head_learn;
     upd_set   <= head_set;
     upd_key   <= head_key;
@@ -271,12 +304,12 @@
     if (!rst_n) begin
       reply_valid <= 1'b0;
     end else begin
-      reply_valid <= flush_go | command_go;
+      reply_valid <= reply_push;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (flush_go | command_go) begin
+    if (reply_push) begin
       reply_payload <= head_key[76:0];
     end
   end
