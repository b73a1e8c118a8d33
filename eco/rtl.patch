diff -ru a/rtl/fmc_csr.sv b/rtl/fmc_csr.sv
--- a/rtl/fmc_csr.sv	2026-12-25 02:49:04.540353172 +0000
+++ b/rtl/fmc_csr.sv	2026-12-25 02:49:04.548591470 +0000
@@ -30,6 +30,7 @@
   output logic [31:0]  hash_seed,
   output logic         learn_en,
   output logic         cfg_expire_en,
+  output logic         end_detect_en,
   output logic [23:0]  cfg_idle_timeout,
   output logic [23:0]  cfg_active_timeout,
   output logic [23:0]  now
@@ -86,11 +87,13 @@
       cfg_idle_timeout   <= 24'h000400;
       cfg_active_timeout <= 24'h004000;
       hash_seed          <= 32'hFFFFFFFF;
+      end_detect_en      <= 1'b0;
     end else if (stage_write) begin
       case (command_address)
         8'h00: begin
           learn_en      <= command_data[0];
           cfg_expire_en <= command_data[1];
+          end_detect_en <= command_data[2];
         end
         8'h01: begin
           if (timeout_legal) begin
@@ -163,7 +166,7 @@
 
     if (stage_read) begin
       case (command_address)
-        8'h00: reply_data = {46'd0, cfg_expire_en, learn_en};
+        8'h00: reply_data = {45'd0, end_detect_en, cfg_expire_en, learn_en};
         8'h01: reply_data = {24'd0, cfg_idle_timeout};
         8'h02: reply_data = {24'd0, cfg_active_timeout};
         8'h03: reply_data = {16'd0, hash_seed};
diff -ru a/rtl/fmc_export.sv b/rtl/fmc_export.sv
--- a/rtl/fmc_export.sv	2026-12-25 02:49:04.540740207 +0000
+++ b/rtl/fmc_export.sv	2026-12-25 02:49:04.685408151 +0000
@@ -6,6 +6,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             slices_ready,
+  input  logic             end_detect_en,
 
   // Slice eviction buses
   input  logic [3:0]       evt_valid,
@@ -335,7 +336,15 @@
 
   assign output_move      = ~exp_valid | exp_ready;
   assign output_load      = output_move & (skid_valid | read_pending);
-  assign output_candidate = skid_valid ? skid_data : ram_read_data;
+  // Idle reason 1 becomes 3 on TCP with FIN or RST as the word enters the
+  // output register. A reply never matches, because its bits 242:240 are 0.
+  always_comb begin
+    output_candidate = skid_valid ? skid_data : ram_read_data;
+    if (end_detect_en & output_candidate[240] & ~output_candidate[242]
+        & (output_candidate[103:96] == 8'd6) & (output_candidate[232] | output_candidate[234])) begin
+      output_candidate[241] = 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/fmc_top.sv b/rtl/fmc_top.sv
--- a/rtl/fmc_top.sv	2026-12-25 02:49:04.541818496 +0000
+++ b/rtl/fmc_top.sv	2026-12-25 02:49:04.549119318 +0000
@@ -50,6 +50,7 @@
   logic [31:0]  hash_seed;
   logic         learn_en;
   logic         cfg_expire_en;
+  logic         end_detect_en;
   logic [23:0]  cfg_idle_timeout;
   logic [23:0]  cfg_active_timeout;
   logic [23:0]  now;
@@ -167,6 +168,7 @@
     .hash_seed          (hash_seed),
     .learn_en           (learn_en),
     .cfg_expire_en      (cfg_expire_en),
+    .end_detect_en      (end_detect_en),
     .cfg_idle_timeout   (cfg_idle_timeout),
     .cfg_active_timeout (cfg_active_timeout),
     .now                (now)
@@ -389,6 +391,7 @@
     .rst_n         (rst_stage2),
     .scan_en       (scan_en),
     .slices_ready  (slices_ready),
+    .end_detect_en (end_detect_en),
     .evt_valid     (evt_valid),
     .evt_data      (evt_data),
     .evt_credit    (evt_credit),
