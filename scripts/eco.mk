# ==========================================================================
# eco.mk : functional ECO stage on the routed top
# ==========================================================================
# The ECO synthesizes ECO_RTL with the flow's own settings, finds the
# endpoints whose function differs from the routed top, patches them into
# the routed database and routes the change. ECO_RTL is rtl/ by default, so
# that a run on the released top must find no change.
include tools/eco.mk

ECO          := $(BUILD)/eco
ECO_TOP      := $(ECO)/fmc_top
ECO_RESULTS  := $(ECO_TOP)/results
ECO_RTL      ?= rtl
ECO_SOURCES   = $(patsubst rtl/%,$(ECO_RTL)/%,$(top_SOURCES))
ECO_LEFS      = --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(slice_VIEWS)/fmc_slice.lef

.PHONY: eco-synth eco-edits eco-null eco-layout eco-final eco-frozen-table

# --------------------------------------------------------------------------
# Patched copies
# --------------------------------------------------------------------------
# rtl/ stays at the release of record, and the copy in $(ECO)/rtl carries
# eco/rtl.patch. A patch that does not apply exactly stops the build.
# $(call apply_patches,patches)
apply_patches = for patch in $(1); do \
	  test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
	  patch -d $(ECO) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

$(ECO)/stamps/rtl.sum: FORCE
	$(call stamp,$@,eco/rtl.patch $(top_SOURCES))

$(ECO)/stamps/rtl.done: $(ECO)/stamps/rtl.sum
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/
	$(call apply_patches,eco/rtl.patch)
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO)/stamps/rtl.done

# --------------------------------------------------------------------------
# Synthesis of the ECO's RTL
# --------------------------------------------------------------------------
# The flow's own script, settings, unused-cell list and slice view
$(ECO)/stamps/synth.sum: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(top_SDC) flow/dont_use.txt tools/synth.tcl tools/tools.mk $(top_SYNTH_INPUTS))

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

# The RTL of record against its own routed top: no endpoint may differ and
# no cell may be added or removed.
eco-null: $(ECO)/stamps/edits.done
	cat $(ECO)/edits/edits.txt
	python3 -c 'import json, sys; e = json.load(open(sys.argv[1])); n = {k: len(v) for k, v in e.items() if isinstance(v, list)}; print(n); sys.exit(any(n.values()))' $(ECO)/edits/edits.json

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

eco-final: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds

# The [frozen] table of an ECO variant's sign-off configuration
ECO_FROZEN ?= $(ECO)/frozen.toml
eco-frozen-table: $(ECO)/stamps/layout.done
	python3 flow/eco/frozen_table.py --swept $(ECO_TOP)/swept.txt --out $(ECO_FROZEN)

# --------------------------------------------------------------------------
# Equivalence of the ECO'd layout with its RTL
# --------------------------------------------------------------------------
# As the placed levels' own proof: scan held off, the slices as boxes, the
# stages of the ECO's synthesis as hints.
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

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The router draws no picture, so the open tool draws the ECO's window.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen $(call layout,$(top_CONFIG),$(ECO_TOP),run RUN_SCRIPT=$(abspath flow/eco/eco_image.tcl) \
	  RUN_LOG_NAME_STEM=eco_image OPENROAD_EXE=$$(command -v openroad) IMAGE_DEF=$(abspath $<) \
	  IMAGE_PNG=$(abspath $(ECO)/fmc_top_eco.png) IMAGE_WIDTH=900) > /dev/null

include scripts/eco_tests.mk
