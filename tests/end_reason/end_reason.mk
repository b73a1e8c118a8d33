# ==========================================================================
# end_reason.mk : end reason 3 at the top ports
# ==========================================================================
END_REASON_RTL   ?= rtl
END_REASON       ?= $(TESTS_WORK)/end_reason
END_REASON_BENCH := $(BUILD)/bench/end_reason/fmc_top_tb.sv
END_REASON_TB     = model/fmc_ref_pkg.sv $(END_REASON_BENCH)
END_REASON_RUN    = tests/expect.sh $(1) $(2).log "BENCH PASS" $(call simulate,$(2).f,fmc_top_tb,1) +test=end_reason

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# The top testbench with the end reason run and its checks added. The file
# is rewritten only when its content changes, and a patch that no longer
# applies exactly stops the build.
.PHONY: end-reason-bench
end-reason-bench:
	mkdir -p $(dir $(END_REASON_BENCH))
	cp tb/fmc_top_tb.sv $(END_REASON_BENCH).new
	patch --fuzz=0 --no-backup-if-mismatch --quiet $(END_REASON_BENCH).new < tests/end_reason/fmc_top_tb.patch
	if cmp -s $(END_REASON_BENCH).new $(END_REASON_BENCH); then rm $(END_REASON_BENCH).new; \
	else mv $(END_REASON_BENCH).new $(END_REASON_BENCH); fi

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# The broken copy rewrites every idle record with FIN or RST, whatever its
# protocol. A pattern that no longer matches stops the target.
.PHONY: test-end-reason
test-end-reason: end-reason-bench
	$(call file_list,$(END_REASON)/good.f,$(patsubst rtl/%,$(END_REASON_RTL)/%,$(TOP_RTL)) $(END_REASON_TB))
	$(call END_REASON_RUN,pass,$(END_REASON)/good)
	rm -rf $(END_REASON)/any_protocol && mkdir -p $(END_REASON)/any_protocol/rtl
	cp $(END_REASON_RTL)/*.sv $(END_REASON)/any_protocol/rtl/
	sed -i -f tests/end_reason/any_protocol.sed $(END_REASON)/any_protocol/rtl/fmc_export.sv
	! cmp -s $(END_REASON_RTL)/fmc_export.sv $(END_REASON)/any_protocol/rtl/fmc_export.sv || { echo "any_protocol: sed did not apply to fmc_export.sv"; exit 1; }
	$(call file_list,$(END_REASON)/any_protocol.f,$(addprefix $(END_REASON)/any_protocol/,$(TOP_RTL)) $(END_REASON_TB))
	$(call END_REASON_RUN,fail,$(END_REASON)/any_protocol)
