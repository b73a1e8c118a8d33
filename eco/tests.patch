--- a/tests/README.rst
+++ b/tests/README.rst
@@ -24,6 +24,9 @@
                             the statistics pulses. A record replaced by an overflow or
                             an eviction between the first and second flush visits of
                             its set survives the pass
+``test-end-reason``         The top testbench's run ``test=end_reason`` on the RTL of
+                            the end reason 3 change, and a copy whose rewrite ignores
+                            the IP protocol, which must fail
 ``test-wrap``               The top testbench with ``now`` forced below 2^24 during
                             the reset sweep, so that ages and stamps cross the wrap
                             in the idle and active phases of ``test=expiry``, and
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -7,7 +7,7 @@
 TOP_RTL      = $(call json,design.json,d["files"])
 
 .PHONY: tests test-overflow test-wrap test-flush-hold bench-sim
-tests: test-overflow test-wrap test-flush-hold test-flush-park test-visit-three test-active-age test-reset-copies test-sram-clock test-sram-clock-late test-sram-read-window
+tests: test-overflow test-wrap test-flush-hold test-flush-park test-visit-three test-active-age test-reset-copies test-sram-clock test-sram-clock-late test-sram-read-window test-end-reason
 
 # $(call broken_rtl,folder,file,sed expression)
 # A copy of the RTL with one rule broken. A pattern that no longer matches
@@ -259,3 +259,5 @@
 	$(call broken_rtl,$(RESET_COPIES)/late,fmc_top.sv,'s/rst_slice1 <= rst_stage1;/rst_slice1 <= rst_stage2;/')
 	$(call RESET_COPIES_EQUIV,pass,rtl,$(RESET_COPIES)/design_good,Equivalence successfully proven,design)
 	$(call RESET_COPIES_EQUIV,fail,$(RESET_COPIES)/late/rtl,$(RESET_COPIES)/design_late,Unproven .* .u_slice1\.rst_n_gate$$,design)
+
+include tests/end_reason/end_reason.mk
--- a/tests/end_reason/any_protocol.sed
+++ b/tests/end_reason/any_protocol.sed
@@ -0,0 +1 @@
+s/\([A-Za-z_][A-Za-z0-9_]*\)\[103:96\] *== *8'\(d6\|h06\|d06\|h6\|b0000_0110\|b00000110\)/1'b1/g
--- a/tests/end_reason/end_reason.mk
+++ b/tests/end_reason/end_reason.mk
@@ -0,0 +1,21 @@
+# ==========================================================================
+# end_reason.mk : end reason 3 at the top ports
+# ==========================================================================
+END_REASON_RTL   ?= rtl
+END_REASON_BENCH ?= .
+END_REASON       ?= $(TESTS_WORK)/end_reason
+END_REASON_TB     = $(END_REASON_BENCH)/model/fmc_ref_pkg.sv $(END_REASON_BENCH)/tb/fmc_top_tb.sv
+END_REASON_RUN    = tests/expect.sh $(1) $(2).log "BENCH PASS" $(call simulate,$(2).f,fmc_top_tb,1) +test=end_reason
+
+# The broken copy rewrites every idle record with FIN or RST, whatever its
+# protocol. A pattern that no longer matches stops the target.
+.PHONY: test-end-reason
+test-end-reason:
+	$(call file_list,$(END_REASON)/good.f,$(patsubst rtl/%,$(END_REASON_RTL)/%,$(TOP_RTL)) $(END_REASON_TB))
+	$(call END_REASON_RUN,pass,$(END_REASON)/good)
+	rm -rf $(END_REASON)/any_protocol && mkdir -p $(END_REASON)/any_protocol/rtl
+	cp $(END_REASON_RTL)/*.sv $(END_REASON)/any_protocol/rtl/
+	sed -i -f $(END_REASON_BENCH)/tests/end_reason/any_protocol.sed $(END_REASON)/any_protocol/rtl/fmc_export.sv
+	! cmp -s $(END_REASON_RTL)/fmc_export.sv $(END_REASON)/any_protocol/rtl/fmc_export.sv || { echo "any_protocol: sed did not apply to fmc_export.sv"; exit 1; }
+	$(call file_list,$(END_REASON)/any_protocol.f,$(addprefix $(END_REASON)/any_protocol/,$(TOP_RTL)) $(END_REASON_TB))
+	$(call END_REASON_RUN,fail,$(END_REASON)/any_protocol)
