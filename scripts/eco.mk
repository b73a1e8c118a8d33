# ==========================================================================
# eco.mk : release 1.3 functional ECO on the routed top of 1.2
# ==========================================================================
# rtl/, tb/ and tests/ are those of release 1.2. The ECO's RTL and test
# changes are patches under eco/, applied to copies in build/eco, and the
# ECO runs on the routed top that make rebuilds from them.
include tools/eco.mk

ECO          := $(BUILD)/eco
ECO_TOP      := $(ECO)/fmc_top
ECO_RESULTS  := $(ECO_TOP)/results
ECO_SOURCES   = $(addprefix $(ECO)/,$(top_SOURCES))
ECO_PATCHES  := eco/rtl.patch eco/tb.patch eco/tests.patch
ECO_ORIGINALS = $(top_SOURCES) tb/fmc_top_tb.sv tests/flush_hold/fmc_flush_hold_tb.sv
ECO_LEFS      = --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(slice_VIEWS)/fmc_slice.lef

.PHONY: eco-sources eco-synth eco-edits eco-layout eco-final eco-frozen-table eco-signoff eco-slack

# --------------------------------------------------------------------------
# Patched copies
# --------------------------------------------------------------------------
# A patch that no longer applies exactly stops the build.
$(ECO)/stamps/sources.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINALS))

$(ECO)/stamps/sources.done: $(ECO)/stamps/sources.sum
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/tests
	mkdir -p $(ECO)/tests/flush_hold
	cp -r rtl tb $(ECO)/
	cp tests/flush_hold/fmc_flush_hold_tb.sv $(ECO)/tests/flush_hold/
	for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "$$patch is missing"; exit 1; }; \
	  test -s $$patch || continue; \
	  patch -d $(ECO) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO)/stamps/sources.done

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The flow's own script, settings, unused-cell list and slice view
$(ECO)/stamps/synth.sum: FORCE | $(ECO)/stamps/sources.done
	$(call stamp,$@,$(ECO)/stamps/sources.sum $(top_SDC) flow/dont_use.txt tools/synth.tcl tools/tools.mk $(top_SYNTH_INPUTS))

$(ECO)/stamps/synth.done: $(ECO)/stamps/synth.sum
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	$(call synthesize,fmc_top,$(ECO_SOURCES),$(top_SDC),$(ECO)/synth,$(top_SYNTH_WORDS))
	touch $@

eco-synth: $(ECO)/stamps/synth.done

# --------------------------------------------------------------------------
# Patch of the routed netlist
# --------------------------------------------------------------------------
$(ECO)/stamps/edits.sum: FORCE | $(ECO)/stamps/synth.done $(top_WORK)/stamps/eco.done
	$(call stamp,$@,$(ECO)/stamps/synth.sum $(top_WORK)/stamps/eco.sum flow/eco/edits.py flow/eco/netlist.py scripts/write_netlist.tcl)

$(ECO)/stamps/edits.done: $(ECO)/stamps/edits.sum
	rm -rf $(ECO)/edits
	mkdir -p $(ECO)/edits
	$(call router_script,scripts/write_netlist.tcl,$(ECO)/edits/start.log,DATABASE=$(top_FINAL_DB) NETLIST=$(ECO)/edits/start.v)
	python3 flow/eco/edits.py --new $(ECO)/synth/fmc_top.v --routed $(ECO)/edits/start.v $(ECO_LEFS) \
	  --out $(ECO)/edits/edits.json --tcl $(ECO)/edits/edits.tcl --report $(ECO)/edits/edits.txt
	touch $@

eco-edits: $(ECO)/stamps/edits.done

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
# Placement of the new cells, scan and clock, repair, incremental routing
# and fill, then the GDS streamed from the result as the top's own ECO does.
$(ECO)/stamps/layout.sum: FORCE | $(ECO)/stamps/edits.done
	$(call stamp,$@,$(ECO)/stamps/edits.sum flow/eco/eco.tcl flow/slice/libraries.tcl flow/top/wire_rc.tcl flow/top/flow.sdc $(SLICE_BUDGETS) tools/tools.mk)

$(ECO)/stamps/layout.done: $(ECO)/stamps/layout.sum
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/objects
	$(call router_script,flow/eco/eco.tcl,$(ECO_TOP)/eco.log,DATABASE=$(top_FINAL_DB) OUT=$(ECO_TOP) \
	  EDITS=$(ECO)/edits/edits.tcl SLICE_VIEWS=$(slice_VIEWS) TOP_ECO_HOLD_MARGIN=9 TOP_ECO_SETUP_MARGIN=15 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)
	grep -E 'FLW-098[1578]' $(ECO_TOP)/eco.log
	$(call router_script,scripts/write_def.tcl,$(ECO_TOP)/def.log,DATABASE=$(ECO_TOP)/eco.odb DEF=$(ECO_RESULTS)/6_final.def)
	cp $(top_WORK)/objects/fmc_slice.gds $(ECO_TOP)/objects/fmc_slice.gds
	$(call layout,$(top_CONFIG),$(ECO_TOP),do-gds)
	touch $@

eco-layout: $(ECO)/stamps/layout.done

$(ECO_RESULTS)/final.def: $(ECO)/stamps/layout.done
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_RESULTS)/final.gds: $(ECO)/stamps/layout.done scripts/gds_fixed_dates.py
	python3 scripts/gds_fixed_dates.py $(ECO_RESULTS)/6_final.gds $@

# The sign-off configuration lists the swept cells; the list must be the
# one that this run swept.
eco-final: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds
	python3 flow/eco/frozen_table.py --swept $(ECO_TOP)/swept.txt --out signoff/fmc_top_eco.frozen.toml --check

eco-frozen-table: $(ECO)/stamps/layout.done
	python3 flow/eco/frozen_table.py --swept $(ECO_TOP)/swept.txt --out signoff/fmc_top_eco.frozen.toml

# --------------------------------------------------------------------------
# Sign-off of the ECO variant
# --------------------------------------------------------------------------
# The own checks and the hand-off read both levels' views as a whole
# sign-off leaves them, NAME/layout/final.v and NAME/parasitics, here the
# slice's run and the ECO variant's run as fmc_top.
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views
eco-views:
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	ln -s ../../signoff/fmc_slice $(ECO_VIEWS)/fmc_slice
	ln -s ../../signoff/fmc_top_eco $(ECO_VIEWS)/fmc_top

eco-signoff: eco-final
	signoff run signoff/fmc_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff/fmc_top_eco

eco-slack: eco-final
	signoff run signoff/fmc_top_eco.toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/fmc_top_eco_slack

# --------------------------------------------------------------------------
# Equivalence of the ECO'd layout with the patched RTL
# --------------------------------------------------------------------------
# As the placed levels' own proof: scan held off, the slices as boxes, the
# stages of the patched synthesis as hints.
.PHONY: eco-equiv
eco-equiv: $(ECO)/stamps/layout.done
	rm -rf $(ECO)/equiv
	mkdir -p $(ECO)/equiv/in
	$(call router_script,scripts/write_netlist.tcl,$(ECO)/equiv/netlist.log,DATABASE=$(ECO_TOP)/eco.odb NETLIST=$(ECO)/equiv/eco.v)
	$(call equivalence_netlist_top,$(ECO)/equiv/eco.v,$(ECO)/equiv/in/net.v)
	$(call reference_boxed,fmc_top,$(ECO_SOURCES),$(ECO)/equiv/in/ref.v,fmc_slice)
	cp -r $(ECO)/synth/stages $(ECO)/equiv/in/stages
	$(call equivalence_job,$(ECO)/equiv,fmc_top,stages)
	$(call prove,$(ECO)/equiv)

# The proof fails on the RTL of release 1.2, which lacks the parked flushes
.PHONY: test-eco-equiv
test-eco-equiv: $(ECO)/stamps/layout.done
	rm -rf $(ECO)/equiv_1_2
	mkdir -p $(ECO)/equiv_1_2/in
	cp $(ECO)/equiv/in/net.v $(ECO)/equiv_1_2/in/net.v
	$(call reference_boxed,fmc_top,$(top_SOURCES),$(ECO)/equiv_1_2/in/ref.v,fmc_slice)
	cp -r $(ECO)/synth/stages $(ECO)/equiv_1_2/in/stages
	$(call equivalence_job,$(ECO)/equiv_1_2,fmc_top,stages)
	! ( $(call prove,$(ECO)/equiv_1_2) ) > $(ECO)/equiv_1_2/verdict.log 2>&1
	grep -E 'Verdict: NOT-EQUIVALENT' $(ECO)/equiv_1_2/prove.log

# --------------------------------------------------------------------------
# Own checks of the released levels
# --------------------------------------------------------------------------
# Flat timing, scan shift, unknowns after reset, targets, unused cells and
# the hold buffer classes, on the slice and the ECO'd top.
ECO_OWN := $(ECO)/own

.PHONY: eco-own-checks eco-hold-classes
eco-own-checks: eco-views
	$(MAKE) own-checks OWN=$(ECO_OWN) OWN_VIEWS=$(ECO_VIEWS) \
	  XCHECK_TOP_NETLIST=$(ECO)/synth/fmc_top.v XCHECK_RTL="$(ECO_SOURCES)" \
	  TARGETS_TOP_DEF=$(ECO_RESULTS)/final.def TARGETS_REPORTS=$(ECO_VIEWS) \
	  CELL_TOP_DEF=$(ECO_RESULTS)/final.def CELL_TOP_SYNTH=$(ECO)/synth/fmc_top.v

eco-hold-classes: eco-views
	$(MAKE) hold-classes OWN=$(ECO_OWN) HOLD_VIEWS=$(ECO_VIEWS)

# --------------------------------------------------------------------------
# Tests of the ECO
# --------------------------------------------------------------------------
.PHONY: eco-tests
eco-tests: eco-equiv test-eco-equiv
