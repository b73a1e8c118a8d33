# ==========================================================================
# ways.mk : trial synthesis of the slice at each way count
# ==========================================================================
WAYS_TRIAL := 3 4 5 6
WAYS_WORK  := $(BUILD)/ways

# $(call ways_rule,ways)
define ways_rule
$(WAYS_WORK)/$(1)/results.txt: $(slice_SOURCES) $(slice_SDC) tools/synth.tcl
	rm -rf $(WAYS_WORK)/$(1)
	mkdir -p $(WAYS_WORK)/$(1)
	sed 's/parameter int WAYS = 4/parameter int WAYS = $(1)/' rtl/fmc_slice.sv > $(WAYS_WORK)/$(1)/fmc_slice.sv
	grep -q 'parameter int WAYS = $(1)' $(WAYS_WORK)/$(1)/fmc_slice.sv
	$$(call synthesize,fmc_slice,$(patsubst rtl/fmc_slice.sv,$(WAYS_WORK)/$(1)/fmc_slice.sv,$(slice_SOURCES)),$(slice_SDC),$(WAYS_WORK)/$(1))
endef
$(foreach ways,$(WAYS_TRIAL),$(eval $(call ways_rule,$(ways))))

.PHONY: ways-trial
ways-trial: $(foreach ways,$(WAYS_TRIAL),$(WAYS_WORK)/$(ways)/results.txt)
	@printf '%-6s %-8s %-10s %-8s %s\n' WAYS cells registers macros area_um2
	@for w in $(WAYS_TRIAL); do \
	  r=$(WAYS_WORK)/$$w/results.txt; \
	  m=$$(awk '$$1 == "macro" {print $$2}' $(WAYS_WORK)/$$w/flavours.txt); \
	  printf '%-6s %-8s %-10s %-8s %s\n' $$w $$(awk '$$1 == "cells" {print $$2}' $$r) \
	    $$(awk '$$1 == "registers" {print $$2}' $$r) $$m $$(awk '$$1 == "area" {print $$2}' $$r); \
	done | tee $(WAYS_WORK)/summary.txt
