# ==========================================================================
# ci.mk : placed-design checks and the landing check
# ==========================================================================
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

slice_ORIENTATIONS := R0 MY
top_ORIENTATIONS   := R0 MX MY

# $(call placed_check,level,sdc,log)
placed_check = $(call router_script,scripts/check_placed.tcl,$(3), \
  DATABASE=$(BUILD)/$($(1)_TOP)/results/3_place.odb SDC=$(2) \
  EXTRA_LIBERTY="$(PLATFORM_LIB)/fakeram_256x128.lib $($(1)_BLOCK_LIBERTY)" \
  MACRO_ORIENTATIONS="$($(1)_ORIENTATIONS)")

.PHONY: slice-placed-check top-placed-check test-check-placed top-netlist ci

define placed_check_rule
$(1)-placed-check: $$(BUILD)/$$($(1)_TOP)/stamps/place.done
	@mkdir -p $$(BUILD)/checks
	$$(call placed_check,$(1),constraints/$$($(1)_TOP)_func.sdc,$$(BUILD)/checks/$(1)_placed.log)
	! grep -E 'STA-0366|not found|matched nothing' $$(BUILD)/checks/$(1)_placed.log
	grep '^CHECK PLACED PASS' $$(BUILD)/checks/$(1)_placed.log
endef
$(foreach level,slice top,$(eval $(call placed_check_rule,$(level))))

# Seen to fail on an SDC with no port delays and a name that matches nothing
test-check-placed: $(BUILD)/fmc_slice/stamps/place.done
	@mkdir -p $(BUILD)/tests
	! $(call placed_check,slice,tests/cases/clock_only.sdc,$(BUILD)/tests/clock_only.log)
	grep '^FAIL unconstrained_endpoints' $(BUILD)/tests/clock_only.log
	grep 'STA-0366' $(BUILD)/tests/clock_only.log

# The top's netlist alone, for the early sign-off, which needs no slice views
top-netlist:
	rm -rf $(BUILD)/fmc_top/synth
	mkdir -p $(BUILD)/fmc_top/synth
	$(call synthesize,fmc_top,$(top_SOURCES),$(top_SDC),$(BUILD)/fmc_top/synth,$(top_SYNTH_WORDS))

ci:
	bash scripts/ci.sh

# Seen to fail on a copy of the routed slice with one wire moved to M7
.PHONY: test-check-route
test-check-route: $(BUILD)/fmc_slice/results/final.def
	@mkdir -p $(BUILD)/tests
	sed '0,/ROUTED M2/s//ROUTED M7/' $< > $(BUILD)/tests/m7_wire.def
	! LEVEL=slice STAGE=route DEF=$(BUILD)/tests/m7_wire.def openroad -threads $(THREADS) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/tests/m7_wire.log 2>&1
	grep '^FAIL routing_layers: .* on M7' $(BUILD)/tests/m7_wire.log
