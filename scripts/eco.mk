# ==========================================================================
# eco.mk : functional and metal-only ECO stages on the routed top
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

# --------------------------------------------------------------------------
# Metal-only path on the spare cells
# --------------------------------------------------------------------------
# The patched RTL is synthesized on the spare cell types, the patch cone
# goes onto free spares by place, and only the changed nets are routed on
# the routed base top. The base is never laid out from here: its database
# and DEF are order-only inputs, given by the variables below.
METAL          := $(ECO)/metal
METAL_TOP      := $(METAL)/fmc_top
METAL_BASE_DB  ?= $(top_FINAL_DB)
METAL_BASE_DEF ?= $(top_ECO)/results/6_final.def
PATCHED_SOURCES = $(addprefix $(ECO)/,$(top_SOURCES))
ECO_THREADS    ?= 4
TECH_LEF       := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# BUFx2 is allowed because the mapping needs a buffer, and the tie cell for
# the constants of the unchanged logic. Neither becomes a patch cell: a
# buffer computes a function that already exists, and edits.py refuses ties.
SPARE_TYPES    := $(shell awk '$$1 == "cell" { print $$3 }' flow/spares.txt) BUFx2_ASAP7_75t_R

# The reason-3 condition reads bits of the export grant word. Kept apart,
# they leave a patch of 18 cells; merged, the condition is rebuilt from
# the receive heads in 117.
METAL_KEEP_NETS ?= u_export.grant_word*

# The changed nets are routed on these layers alone
METAL_LAYERS   ?= M2-M4

# 65,536 random patterns for each net, where the condition of about 12
# literals differs in about one in 4,000. At 512 only the new register's
# input was found to change.
METAL_PATTERNS ?= 65536

# A patch net longer than this, in um, gets a spare inverter pair beside
# its driver, and one longer than twice this a chain of spare inverters
# along its way. 60 um gave the best setup at sign-off of 45 to 100 um.
METAL_REACH    ?= 60

# The spares are assigned again with the nets of the paths below this
# setup slack in ps (slow corner, first session) weighed by METAL_WEIGHT
METAL_SETUP_AIM ?= 15
METAL_WEIGHT    ?= 4
METAL_ROUNDS    ?= 5

.PHONY: eco-metal-synth eco-metal-edits eco-metal eco-metal-layers

$(METAL)/stamps/synth.sum: FORCE | $(ECO)/stamps/rtl.done
	$(call stamp,$@,$(ECO)/stamps/rtl.sum $(top_SDC) flow/spares.txt tools/spare_synth.tcl tools/eco.mk $(SLICE_VIEW))

$(METAL)/stamps/synth.done: $(METAL)/stamps/synth.sum
	rm -rf $(METAL)/synth
	mkdir -p $(METAL)/synth
	$(call spare_synthesize,fmc_top,$(PATCHED_SOURCES),$(top_SDC),$(METAL)/synth,$(SPARE_TYPES),$(METAL_KEEP_NETS),$(top_SYNTH_WORDS))
	cat $(METAL)/synth/results.txt
	touch $@

eco-metal-synth: $(METAL)/stamps/synth.done

$(METAL)/stamps/edits.sum: FORCE | $(METAL)/stamps/synth.done $(METAL_BASE_DB) $(METAL_BASE_DEF)
	$(call stamp,$@,$(METAL)/stamps/synth.sum $(METAL_BASE_DB) flow/eco/edits.py flow/eco/netlist.py flow/eco/spares.py scripts/write_netlist.tcl scripts/eco.mk)

$(METAL)/stamps/edits.done: $(METAL)/stamps/edits.sum
	rm -rf $(METAL)/edits
	mkdir -p $(METAL)/edits
	$(call router_script,scripts/write_netlist.tcl,$(METAL)/edits/start.log,DATABASE=$(METAL_BASE_DB) NETLIST=$(METAL)/edits/start.v)
	python3 flow/eco/edits.py --new $(METAL)/synth/fmc_top.v --routed $(METAL)/edits/start.v $(ECO_LEFS) \
	  --spares flow/spares.txt --patterns $(METAL_PATTERNS) \
	  --out $(METAL)/edits/edits.json --tcl $(METAL)/edits/edits.tcl --report $(METAL)/edits/edits.txt
	touch $@

eco-metal-edits: $(METAL)/stamps/edits.done

# The slice GDS is the base top's own copy, and must stay so byte for byte.
# The crosstalk scripts are named from the checkout, so that the stamp
# follows their content and not the checkout's folder.
$(METAL)/stamps/layout.sum: FORCE | $(METAL)/stamps/edits.done
	$(call stamp,$@,$(METAL)/stamps/edits.sum flow/eco/metal.tcl flow/eco/spares.py flow/eco/best_round.py flow/slice/libraries.tcl flow/top/wire_rc.tcl flow/top/flow.sdc $(SLICE_BUDGETS) $(patsubst $(CURDIR)/%,%,$(CROSSTALK_AIM_TCL) $(CROSSTALK_PLAIN_TCL)) scripts/eco.mk)

# METAL_ROUNDS sessions: the first on the assignment by wire length alone;
# each later one weighs, by METAL_WEIGHT for every earlier session that
# found them, the nets of the paths below METAL_SETUP_AIM at the slow
# corner, in plain timing or, through the rerouted nets, in the router's
# crosstalk timing. The session with the best slow setup slack, the lower
# of the two timings, is the result; a session without such nets ends the
# rounds, since the next would repeat it.
$(METAL)/stamps/layout.done: $(METAL)/stamps/layout.sum
	rm -rf $(METAL_TOP)
	mkdir -p $(METAL_TOP)/results $(METAL_TOP)/logs $(METAL_TOP)/objects
	set -e; critical=""; for round in $$(seq 1 $(METAL_ROUNDS)); do \
	  folder=$(METAL_TOP)/round$$round; mkdir -p $$folder; \
	  python3 flow/eco/spares.py --edits $(METAL)/edits/edits.json --routed $(METAL)/edits/start.v \
	    --def $(METAL_BASE_DEF) $(ECO_LEFS) --reach $(METAL_REACH) $$critical \
	    --weight $(METAL_WEIGHT) --tcl $$folder/spares.tcl --report $$folder/spares.txt; \
	  /usr/bin/time -f "metal session %e s" -o $$folder/time.txt \
	    $(call router_script,flow/eco/metal.tcl,$$folder/metal.log,DATABASE=$(METAL_BASE_DB) OUT=$$folder \
	    EDITS=$$folder/spares.tcl SLICE_VIEWS=$(slice_VIEWS) METAL_LAYERS=$(METAL_LAYERS) METAL_SETUP_AIM=$(METAL_SETUP_AIM) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7); \
	  grep -E 'FLW-099[1467]' $$folder/metal.log; \
	  critical="$$critical --critical $$folder/critical.txt"; \
	  test -s $$folder/critical.txt || break; \
	done
	best=$$(python3 flow/eco/best_round.py $$(ls -d $(METAL_TOP)/round* | sort -V)) && \
	  echo "best session $$best" > $(METAL_TOP)/best.txt && \
	  cp $$best/eco.odb $$best/metal.log $$best/time.txt $$best/rerouted.txt $$best/critical.txt \
	    $$best/before.spef $$best/after.spef $(METAL_TOP)/ && \
	  cp $$best/spares.tcl $(METAL)/edits/spares.tcl && cp $$best/spares.txt $(METAL)/edits/spares.txt
	cat $(METAL_TOP)/best.txt
	rm -f $(METAL_TOP)/round*/eco.odb $(METAL_TOP)/round*/*.spef
	grep -E 'FLW-099[1467]' $(METAL_TOP)/metal.log
	$(call router_script,scripts/write_def.tcl,$(METAL_TOP)/def.log,DATABASE=$(METAL_TOP)/eco.odb DEF=$(METAL_TOP)/results/6_final.def)
	cp $(top_ECO)/objects/fmc_slice.gds $(METAL_TOP)/objects/fmc_slice.gds
	$(call layout,$(top_CONFIG),$(METAL_TOP),do-gds)
	cmp $(top_ECO)/objects/fmc_slice.gds $(METAL_TOP)/objects/fmc_slice.gds
	sha256sum $(SLICE_GDS) $(top_ECO)/objects/fmc_slice.gds $(METAL_TOP)/objects/fmc_slice.gds > $(METAL_TOP)/slice_gds.sha256
	touch $@

eco-metal: $(METAL)/stamps/layout.done

# Layers whose shapes changed, and nets that the router moved beyond the
# changed ones
$(METAL)/layers.txt: $(METAL)/stamps/layout.done flow/eco/layers_changed.py
	python3 flow/eco/layers_changed.py --base $(METAL_BASE_DEF) --eco $(METAL_TOP)/results/6_final.def \
	  --tech-lef $(TECH_LEF) --rerouted $(METAL_TOP)/rerouted.txt --report $@ \
	  --frozen $(METAL)/frozen.toml --start '$$build/fmc_top/eco/results/6_final.def'

eco-metal-layers: $(METAL)/layers.txt

# The base against itself changes no layer, and a DEF without wiring stops
# the script
.PHONY: test-eco-metal-layers
test-eco-metal-layers:
	rm -rf $(METAL)/layers_test
	mkdir -p $(METAL)/layers_test
	python3 flow/eco/layers_changed.py --base $(METAL_BASE_DEF) --eco $(METAL_BASE_DEF) --tech-lef $(TECH_LEF) \
	  --report $(METAL)/layers_test/same.txt > /dev/null
	grep -qx 'changed layers: none' $(METAL)/layers_test/same.txt
	sed '/^NETS /,/^END NETS/d; /^SPECIALNETS /,/^END SPECIALNETS/d' $(METAL_BASE_DEF) > $(METAL)/layers_test/unwired.def
	! python3 flow/eco/layers_changed.py --base $(METAL)/layers_test/unwired.def --eco $(METAL_TOP)/results/6_final.def \
	  --tech-lef $(TECH_LEF) --report $(METAL)/layers_test/unwired.txt > $(METAL)/layers_test/unwired.log 2>&1
	grep -q 'no wiring read' $(METAL)/layers_test/unwired.log
	@echo "PASS test-eco-metal-layers"

# A patch ten times the size of this one does not fit the free spares
.PHONY: test-eco-metal-spares
test-eco-metal-spares: $(METAL)/stamps/edits.done
	rm -rf $(METAL)/spares_test
	mkdir -p $(METAL)/spares_test
	python3 -c 'import json, sys; e = json.load(open(sys.argv[1])); e["cells"] = e["cells"] * 10; json.dump(e, open(sys.argv[2], "w"))' \
	  $(METAL)/edits/edits.json $(METAL)/spares_test/edits.json
	! python3 flow/eco/spares.py --edits $(METAL)/spares_test/edits.json --routed $(METAL)/edits/start.v \
	  --def $(METAL_BASE_DEF) $(ECO_LEFS) --tcl $(METAL)/spares_test/spares.tcl --report $(METAL)/spares_test/spares.txt \
	  > $(METAL)/spares_test/spares.log 2>&1
	grep -q 'does not fit the free spares' $(METAL)/spares_test/spares.log
	grep '^short of' $(METAL)/spares_test/spares.txt
	@echo "PASS test-eco-metal-spares"

# A net that agrees with the one it stands for on random patterns, but
# reads other registers, is not reused; with --trust-patterns it is, and
# the check of the whole patch refuses the result
.PHONY: test-eco-cones
test-eco-cones:
	rm -rf $(METAL)/cones_test
	mkdir -p $(METAL)/cones_test
	python3 flow/eco/edits.py --new tests/eco_cones/new.v --routed tests/eco_cones/routed.v --spares flow/spares.txt \
	  --patterns 4096 --out $(METAL)/cones_test/good.json --tcl $(METAL)/cones_test/good.tcl --report $(METAL)/cones_test/good.txt
	grep -q '{A} {n_b}' $(METAL)/cones_test/good.tcl
	grep -q ', 1 refused' $(METAL)/cones_test/good.txt
	! python3 flow/eco/edits.py --new tests/eco_cones/new.v --routed tests/eco_cones/routed.v --spares flow/spares.txt \
	  --patterns 4096 --trust-patterns --out $(METAL)/cones_test/bad.json --tcl $(METAL)/cones_test/bad.tcl \
	  --report $(METAL)/cones_test/bad.txt > $(METAL)/cones_test/bad.log 2>&1
	grep -q 'the patch does not compute flag/D' $(METAL)/cones_test/bad.log
	@echo "PASS test-eco-cones"

# --------------------------------------------------------------------------
# Results of the ECO path in use
# --------------------------------------------------------------------------
# ECO_PATH selects the metal-only path (default) or the functional one of
# release 1.3, which adds and places cells.
ECO_PATH ?= metal
ifeq ($(ECO_PATH),metal)
ECO_OUT         := $(METAL_TOP)
ECO_DONE        := $(METAL)/stamps/layout.done
ECO_DB          := $(METAL_TOP)/eco.odb
ECO_PROOF_RTL    = $(PATCHED_SOURCES)
ECO_PROOF_SYNTH := $(METAL)/synth
else
ECO_OUT         := $(ECO_TOP)
ECO_DONE        := $(ECO)/stamps/layout.done
ECO_DB          := $(ECO_TOP)/eco.odb
ECO_PROOF_RTL    = $(ECO_SOURCES)
ECO_PROOF_SYNTH := $(ECO)/synth
endif

$(ECO_OUT)/results/final.def: $(ECO_DONE)
	cp $(ECO_OUT)/results/6_final.def $@

$(ECO_OUT)/results/final.gds: $(ECO_DONE) scripts/gds_fixed_dates.py
	python3 scripts/gds_fixed_dates.py $(ECO_OUT)/results/6_final.gds $@

eco-final: $(ECO_OUT)/results/final.def $(ECO_OUT)/results/final.gds $(if $(filter metal,$(ECO_PATH)),$(METAL)/synth/fmc_top_paired.v)

# The variant's files.synth: the spare synthesis with each new register
# named as the spare flop that the layout uses, which sign-off's equiv
# pairs by name
$(METAL)/synth/fmc_top_paired.v: $(METAL)/stamps/edits.done flow/eco/paired_netlist.py
	python3 flow/eco/paired_netlist.py --edits $(METAL)/edits/edits.json --spares $(METAL)/edits/spares.txt \
	  --netlist $(METAL)/synth/fmc_top.v --out $@

# The [frozen] table of the sign-off variant. The metal path's table is
# generated from the layers that changed and committed with its generator.
ifeq ($(ECO_PATH),metal)
eco-frozen-table: $(METAL)/layers.txt
	cp $(METAL)/frozen.toml signoff/fmc_top_eco.frozen.toml

# The committed table must be the one that this run generates
.PHONY: eco-frozen-check
eco-frozen-check: $(METAL)/layers.txt
	cmp $(METAL)/frozen.toml signoff/fmc_top_eco.frozen.toml
else
ECO_FROZEN ?= $(ECO)/frozen.toml
eco-frozen-table: $(ECO)/stamps/layout.done
	python3 flow/eco/frozen_table.py --swept $(ECO_TOP)/swept.txt --out $(ECO_FROZEN)
endif

# --------------------------------------------------------------------------
# Equivalence of the ECO'd layout with its RTL
# --------------------------------------------------------------------------
# As the placed levels' own proof: scan held off, the slices as boxes, the
# stages of the ECO's synthesis as hints.
.PHONY: eco-equiv test-eco-equiv
eco-equiv: $(ECO_DONE)
	rm -rf $(ECO)/equiv
	mkdir -p $(ECO)/equiv/in
	$(call router_script,scripts/write_netlist.tcl,$(ECO)/equiv/netlist.log,DATABASE=$(ECO_DB) NETLIST=$(ECO)/equiv/eco.v)
	$(call equivalence_netlist_top,$(ECO)/equiv/eco.v,$(ECO)/equiv/in/net.v)
	$(call reference_boxed,fmc_top,$(ECO_PROOF_RTL),$(ECO)/equiv/in/ref.v,fmc_slice)
	cp -r $(ECO_PROOF_SYNTH)/stages $(ECO)/equiv/in/stages
	$(call equivalence_job,$(ECO)/equiv,fmc_top,stages)
	$(call equivalence_threads,$(ECO)/equiv,$(ECO_THREADS))
	$(call prove,$(ECO)/equiv)

# The same netlist against the RTL of record must fail
test-eco-equiv: eco-equiv
	rm -rf $(ECO)/equiv_record
	mkdir -p $(ECO)/equiv_record/in
	cp $(ECO)/equiv/in/net.v $(ECO)/equiv_record/in/net.v
	$(call reference_boxed,fmc_top,$(top_SOURCES),$(ECO)/equiv_record/in/ref.v,fmc_slice)
	cp -r $(ECO_PROOF_SYNTH)/stages $(ECO)/equiv_record/in/stages
	$(call equivalence_job,$(ECO)/equiv_record,fmc_top,stages)
	$(call equivalence_threads,$(ECO)/equiv_record,$(ECO_THREADS))
	! ( $(call prove,$(ECO)/equiv_record) ) > $(ECO)/equiv_record/verdict.log 2>&1
	grep -E 'Verdict: NOT-EQUIVALENT' $(ECO)/equiv_record/prove.log

# --------------------------------------------------------------------------
# Sign-off of the ECO variant
# --------------------------------------------------------------------------
# The own checks and the hand-off read both levels' views as a whole
# sign-off leaves them, NAME/layout/final.v and NAME/parasitics, here the
# slice's run and the ECO variant's run as fmc_top.
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views eco-signoff eco-slack
eco-views:
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	ln -s $(abspath $(BUILD))/signoff/fmc_slice $(ECO_VIEWS)/fmc_slice
	ln -s $(abspath $(BUILD))/signoff/fmc_top_eco $(ECO_VIEWS)/fmc_top

eco-signoff: eco-final eco-tests-sources
	signoff run signoff/fmc_top_eco.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/fmc_top_eco

eco-slack: eco-final eco-tests-sources
	signoff run signoff/fmc_top_eco.toml -D build=$(BUILD) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/fmc_top_eco_slack

# --------------------------------------------------------------------------
# Own checks, hold classes and hand-off of the ECO'd top
# --------------------------------------------------------------------------
# The same checks as on the base, with the slice's sign-off run and the
# ECO variant's run as the two levels. The ECO'd top holds the base's cells,
# so its unused-cell list is judged against the base's synthesis.
ECO_OWN := $(ECO)/own

.PHONY: eco-own-checks eco-hold-classes eco-handoff
eco-own-checks: eco-views
	$(MAKE) -k flat-timing scan-sim sram-clock targets-check cell-list spare-report xtalk-report \
	  OWN=$(ECO_OWN) OWN_VIEWS=$(ECO_VIEWS) SRAM_CLOCK_VIEWS=$(ECO_VIEWS) TARGETS_REPORTS=$(ECO_VIEWS) \
	  TARGETS_TOP_DEF=$(ECO_OUT)/results/final.def CELL_TOP_DEF=$(ECO_OUT)/results/final.def \
	  SPARE_TOP_DEF=$(ECO_OUT)/results/final.def

eco-hold-classes: eco-views
	$(MAKE) hold-classes OWN=$(ECO_OWN) HOLD_VIEWS=$(ECO_VIEWS)

# The release ships the ECO'd top, so its views are the hand-off's
eco-handoff: eco-views
	$(MAKE) handoff test-handoff HANDOFF_SIGNOFF=$(ECO_VIEWS) HANDOFF_TOP=$(ECO_OUT)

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
