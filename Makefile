# ==========================================================================
# Makefile : build stages of the slice and the top
# ==========================================================================
include tools/tools.mk

SHELL  := /bin/bash
BUILD  := build
LEVEL  ?= slice
LEVELS := slice top

.DEFAULT_GOAL := place

slice_TOP    := fmc_slice
slice_DESIGN := designs/fmc_slice.json
top_TOP      := fmc_top
top_DESIGN   := design.json

.PHONY: FORCE
FORCE:

# $(call json,file,python expression on the design description d)
json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# STAMP.sum is rewritten only when the hash of its inputs differs, and the
# stage's STAMP.done depends on it alone; earlier stages are order-only.
# $(call stamp,sum file,input files)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
define synth_rules
$(1)_WORK    := $(BUILD)/$($(1)_TOP)
$(1)_SOURCES := $(call json,$($(1)_DESIGN),d["files"])
$(1)_SDC     := $(call json,$($(1)_DESIGN),d["flow"]["sdc"][:1])
$(1)_CONFIG  := flow/$(1)/config.mk

$$($(1)_WORK)/stamps/synth.sum: FORCE
	$$(call stamp,$$@,$$($(1)_SOURCES) $$($(1)_SDC) $$(wildcard flow/$(1)/*.sdc) flow/dont_use.txt tools/synth.tcl tools/tools.mk $$($(1)_CONFIG) $$($(1)_SYNTH_INPUTS))

$$($(1)_WORK)/stamps/synth.done: $$($(1)_WORK)/stamps/synth.sum
	rm -rf $$($(1)_WORK)/synth
	mkdir -p $$($(1)_WORK)/synth
	$$(call synthesize,$($(1)_TOP),$$($(1)_SOURCES),$$($(1)_SDC),$$($(1)_WORK)/synth,$$($(1)_SYNTH_WORDS))
	cat $$($(1)_WORK)/synth/results.txt $$($(1)_WORK)/synth/flavours.txt
	$$(call layout,$$($(1)_CONFIG),$$($(1)_WORK),synth)
	touch $$@

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_WORK)/stamps/synth.done
endef

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------
# $(call stage_rules,level,stage,previous stage,flow targets,first input)
define stage_rules
$$($(1)_WORK)/stamps/$(2).sum: FORCE | $$($(1)_WORK)/stamps/$(3).done
	$$(call stamp,$$@,$(5) $$($(1)_WORK)/stamps/$(3).sum $$(wildcard flow/$(1)/*) flow/dont_use.txt flow/spares.tcl flow/spares.txt tools/tools.mk)

$$($(1)_WORK)/stamps/$(2).done: $$($(1)_WORK)/stamps/$(2).sum
	$$(call layout,$$($(1)_CONFIG),$$($(1)_WORK),$(4))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_WORK)/stamps/$(2).done
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,synth,do-floorplan,$$($(level)_WORK)/synth/$$($(level)_TOP).v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,floorplan,do-place)))

# --------------------------------------------------------------------------
# Placed views and checks
# --------------------------------------------------------------------------
# The top reads the slice as a hardened block, with the slow timing view of
# its abstract once that exists.
SLICE_VIEW       = $(wildcard $(BUILD)/fmc_slice/abstract/fmc_slice_slow.lib)
SLICE_BUDGETS    = $(foreach corner,slow typical fast,$(BUILD)/fmc_slice/abstract/budget/fmc_slice_$(corner).lib)
top_SYNTH_WORDS  = blocks=fmc_slice $(if $(SLICE_VIEW),block_libs=$(SLICE_VIEW))
top_SYNTH_INPUTS = $(SLICE_VIEW) $(if $(SLICE_VIEW),$(SLICE_BUDGETS))

ifneq ($(SLICE_VIEW),)
$(BUILD)/fmc_top/stamps/synth.sum: $(SLICE_BUDGETS)
endif

define placed_rules
$$($(1)_WORK)/results/3_place.def: $$($(1)_WORK)/stamps/place.done scripts/write_def.tcl
	$$(call router_script,scripts/write_def.tcl,$$($(1)_WORK)/logs/3_place_def.log,DATABASE=$$($(1)_WORK)/results/3_place.odb DEF=$$@)

.PHONY: $(1)-def $(1)-check $(1)-picture $(1)-early $(1)-equiv slice-crossing
$(1)-def: $$($(1)_WORK)/results/3_place.def

$(1)-check: $$($(1)_WORK)/results/3_place.def
	LEVEL=$(1) STAGE=place DEF=$$< openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

$(1)-picture: $$($(1)_WORK)/results/3_place.def
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=doc/$($(1)_TOP)_place.png \
	  openroad -no_init -no_splash -exit scripts/place_image.tcl

# The last netlist of the flow against the RTL, with scan held off
$(1)-equiv: $$($(1)_WORK)/stamps/place.done
	rm -rf $$($(1)_WORK)/equiv
	mkdir -p $$($(1)_WORK)/equiv/in
	$$(call router_script,scripts/write_netlist.tcl,$$($(1)_WORK)/equiv/netlist.log,DATABASE=$$($(1)_WORK)/results/3_place.odb NETLIST=$$($(1)_WORK)/equiv/placed.v)
	$$(call equivalence_netlist,$$($(1)_WORK)/equiv/placed.v,$$($(1)_WORK)/equiv/in/net.v)
	$$(call reference,$($(1)_TOP),$$($(1)_SOURCES),$$($(1)_WORK)/equiv/in/ref.v)
	cp -r $$($(1)_WORK)/synth/stages $$($(1)_WORK)/equiv/in/stages
	$$(call equivalence_job,$$($(1)_WORK)/equiv,$($(1)_TOP),stages)
	$$(call prove,$$($(1)_WORK)/equiv)

$(1)-early: $$($(1)_WORK)/results/3_place.def
	signoff run signoff/$($(1)_TOP).toml --early $$<
endef

$(foreach level,$(LEVELS),$(eval $(call placed_rules,$(level))))

# --------------------------------------------------------------------------
# M6 over the inner SRAMs
# --------------------------------------------------------------------------
# A global route of the placed slice, before the clock tree, gives the share
# of M6 tracks that the way bundles take over each inner SRAM, and a map.
slice-crossing: $(slice_WORK)/stamps/place.done
	mkdir -p $(slice_WORK)/crossing
	$(call router_script,scripts/m6_crossing.tcl,$(slice_WORK)/crossing/route.log,DATABASE=$(slice_WORK)/results/3_place.odb OUT=$(slice_WORK)/crossing)
	cat $(slice_WORK)/crossing/m6_crossing.txt
	grep -A12 'Final congestion report' $(slice_WORK)/crossing/route.log
	python3 scripts/congestion_image.py $(slice_WORK)/crossing/route.guide $(slice_WORK)/crossing/macros.txt doc/fmc_slice_m6.png

# --------------------------------------------------------------------------
# Slice from the clock tree to GDS
# --------------------------------------------------------------------------
# Global route is a stage of its own, so that overflow, the M6 crossing and
# timing can be judged before detailed routing starts.
$(eval $(call stage_rules,slice,cts,place,do-cts))
$(eval $(call stage_rules,slice,grt,cts,do-5_1_grt))
$(eval $(call stage_rules,slice,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage_rules,slice,finish,route,do-finish do-gds))

slice_RESULTS := $(slice_WORK)/results

.PHONY: slice-grt-report slice-final slice-route-check slice-route-picture

# Overflow, timing and the M6 crossing of the flow's own global route
slice-grt-report: $(slice_WORK)/stamps/grt.done
	mkdir -p $(slice_WORK)/grt
	$(call router_script,flow/slice/grt_report.tcl,$(slice_WORK)/grt/report.log,DATABASE=$(slice_RESULTS)/5_1_grt.odb GUIDES=$(slice_RESULTS)/route.guide OUT=$(slice_WORK)/grt)
	cat $(slice_WORK)/grt/summary.txt
	grep -A12 'Final congestion report' $(slice_WORK)/logs/5_1_grt.log | tail -13
	grep -E '^(tns|wns|worst slack) (max|min)' $(slice_WORK)/reports/5_global_route.rpt

# --------------------------------------------------------------------------
# Slice ECO on the routed database
# --------------------------------------------------------------------------
# Timing is taken from extracted parasitics, and the last hold or setup
# misses are repaired on the routed database. With nothing to repair the
# database passes through unchanged. The GDS is streamed again from it.
slice_ECO      := $(slice_WORK)/eco
slice_FINAL_DB := $(slice_ECO)/eco.odb

$(slice_WORK)/stamps/eco.sum: FORCE | $(slice_WORK)/stamps/finish.done
	$(call stamp,$@,$(slice_WORK)/stamps/finish.sum flow/slice/eco.tcl flow/slice/libraries.tcl flow/slice/wire_rc.tcl flow/slice/flow.sdc tools/tools.mk)

$(slice_WORK)/stamps/eco.done: $(slice_WORK)/stamps/eco.sum
	rm -rf $(slice_ECO)
	mkdir -p $(slice_ECO)/results $(slice_ECO)/logs
	$(call router_script,flow/slice/eco.tcl,$(slice_ECO)/eco.log,DATABASE=$(slice_RESULTS)/6_final.odb OUT=$(slice_ECO) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)
	grep FLW-097 $(slice_ECO)/eco.log
	$(call router_script,scripts/write_def.tcl,$(slice_ECO)/def.log,DATABASE=$(slice_FINAL_DB) DEF=$(slice_ECO)/results/6_final.def)
	$(call layout,$(slice_CONFIG),$(slice_ECO),do-gds)
	touch $@

.PHONY: slice-eco
slice-eco: $(slice_WORK)/stamps/eco.done

# Sign-off reads a DEF and the GDS
$(slice_RESULTS)/final.def: $(slice_WORK)/stamps/eco.done scripts/write_def.tcl
	$(call router_script,scripts/write_def.tcl,$(slice_WORK)/logs/final_def.log,DATABASE=$(slice_FINAL_DB) DEF=$@)

# Header dates are cleared, so that a rebuild of one commit repeats the
# GDS byte for byte.
$(slice_RESULTS)/final.gds: $(slice_WORK)/stamps/eco.done scripts/gds_fixed_dates.py
	python3 scripts/gds_fixed_dates.py $(slice_ECO)/results/6_final.gds $@

slice-final: $(slice_RESULTS)/final.def $(slice_RESULTS)/final.gds

slice-route-check: $(slice_RESULTS)/final.def
	LEVEL=slice STAGE=route DEF=$< openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-route-picture: $(slice_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=doc/fmc_slice_route.png \
	  openroad -no_init -no_splash -exit flow/slice/route_image.tcl

.PHONY: slice-gate-picture
slice-gate-picture: $(slice_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=doc/fmc_slice_sram_gates.png \
	  openroad -no_init -no_splash -exit scripts/sram_gate_image.tcl

# --------------------------------------------------------------------------
# Slice hand-off views
# --------------------------------------------------------------------------
# Each timing view is written in a session with its corner alone, because
# with several corners loaded the fast view takes the slow clock-to-output.
slice_VIEWS   := $(slice_WORK)/abstract
slice_CORNERS := slow typical fast

$(slice_VIEWS)/fmc_slice.lef: $(slice_WORK)/stamps/eco.done flow/slice/abstract.tcl constraints/fmc_slice_func.sdc
	mkdir -p $(slice_VIEWS)
	$(call router_script,flow/slice/abstract.tcl,$(slice_VIEWS)/abstract.log,DATABASE=$(slice_FINAL_DB) OUT=$(slice_VIEWS))

$(slice_VIEWS)/fmc_slice_%.lib: $(slice_WORK)/stamps/eco.done flow/slice/views.tcl flow/slice/views.sdc
	mkdir -p $(slice_VIEWS)
	$(call router_script,flow/slice/views.tcl,$(slice_VIEWS)/$*.log,DATABASE=$(slice_FINAL_DB) CORNER=$* OUT=$(slice_VIEWS))

.PHONY: slice-views
slice-views: $(slice_VIEWS)/fmc_slice.lef $(foreach corner,$(slice_CORNERS),$(slice_VIEWS)/fmc_slice_$(corner).lib)

# The top's layout reads copies of the views that also hold the slice's
# port budgets, so that its setup and hold repair keep both ends of every
# port's window. Period, uncertainties and derates are the top's.
BUDGET_VIEW_ARGS = --sdc constraints/fmc_slice_func.sdc --period 889 --uncertainty 8 --setup-uncertainty 25 \
                   --derate 0.95 1.05 --slow-latency $(slice_VIEWS)/fmc_slice_slow.latency

$(slice_VIEWS)/budget/fmc_slice_%.lib: $(slice_VIEWS)/fmc_slice_%.lib $(slice_VIEWS)/fmc_slice_slow.lib flow/top/budget_views.py constraints/fmc_slice_func.sdc
	python3 flow/top/budget_views.py --view $< --latency $(slice_VIEWS)/fmc_slice_$*.latency --corner $* \
	  $(BUDGET_VIEW_ARGS) --out $@

# A view whose budget for one port is cut by 100 ps must show that port
# 100 ps short in the routed top's timing, and over its maximum.
BUDGET_TEST      := $(BUILD)/own/budget_views
BUDGET_TEST_PORT ?= upd_credit
budget_slack = $(call router_script,scripts/own/budget_view_test.tcl,$(BUDGET_TEST)/$(1).log, \
                 VIEW=$(2) DATABASE=$(top_WORK)/eco/eco.odb SPEF=$(firstword $(wildcard $(top_WORK)/eco/after.spef) $(top_WORK)/eco/before.spef) PORT=$(BUDGET_TEST_PORT)) \
               && sed -n 's/^SLACK //p' $(BUDGET_TEST)/$(1).log

.PHONY: test-budget-views
test-budget-views: $(SLICE_BUDGETS)
	@mkdir -p $(BUDGET_TEST)
	python3 flow/top/budget_views.py --view $(slice_VIEWS)/fmc_slice_slow.lib --latency $(slice_VIEWS)/fmc_slice_slow.latency \
	  --corner slow $(BUDGET_VIEW_ARGS) --cut $(BUDGET_TEST_PORT) 100 --out $(BUDGET_TEST)/cut.lib
	held=$$($(call budget_slack,held,$(slice_VIEWS)/budget/fmc_slice_slow.lib)) && \
	cut=$$($(call budget_slack,cut,$(BUDGET_TEST)/cut.lib)) && \
	echo "$(BUDGET_TEST_PORT): setup slack $$held ps with its budget, $$cut ps with the budget cut by 100 ps" && \
	python3 -c 'import sys; held, cut = map(float, sys.argv[1:]); sys.exit(not (held >= 0 > cut and abs(held - cut - 100) < 1))' \
	  "$$held" "$$cut" && echo "PASS test-budget-views" || { echo "FAIL test-budget-views"; exit 1; }

# --------------------------------------------------------------------------
# Slice sign-off
# --------------------------------------------------------------------------
.PHONY: slice-signoff slice-slack
slice-signoff: slice-final
	signoff run signoff/fmc_slice.toml -j $(THREADS) --out $(BUILD)/signoff/fmc_slice

slice-slack: slice-final
	signoff run signoff/fmc_slice.toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/fmc_slice_slack

# --------------------------------------------------------------------------
# Top from the clock tree to GDS
# --------------------------------------------------------------------------
# Global route is a stage of its own, so that overflow, the spine's tracks
# and timing can be judged before detailed routing starts. The slice GDS is
# merged from a copy whose own via cells are renamed (slice_gds.py).
SLICE_GDS ?= $(BUILD)/fmc_slice/results/final.gds

$(eval $(call stage_rules,top,cts,place,do-cts))
$(eval $(call stage_rules,top,grt,cts,do-5_1_grt))
$(eval $(call stage_rules,top,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage_rules,top,finish,route,do-finish do-gds,$(top_WORK)/objects/fmc_slice.gds))

top_RESULTS := $(top_WORK)/results

# --------------------------------------------------------------------------
# Top ECO on the routed database
# --------------------------------------------------------------------------
# Hold is repaired here, on extracted parasitics at SS, TT and FF, and not
# on the global routes. The GDS is streamed again from the result.
top_ECO      := $(top_WORK)/eco
top_FINAL_DB := $(top_ECO)/eco.odb

$(top_WORK)/stamps/eco.sum: FORCE | $(top_WORK)/stamps/finish.done $(SLICE_BUDGETS)
	$(call stamp,$@,$(top_WORK)/stamps/finish.sum flow/top/eco.tcl flow/slice/libraries.tcl flow/top/wire_rc.tcl flow/top/flow.sdc $(SLICE_BUDGETS) tools/tools.mk)

$(top_WORK)/stamps/eco.done: $(top_WORK)/stamps/eco.sum
	rm -rf $(top_ECO)
	mkdir -p $(top_ECO)/results $(top_ECO)/logs $(top_ECO)/objects
	$(call router_script,flow/top/eco.tcl,$(top_ECO)/eco.log,DATABASE=$(top_RESULTS)/6_final.odb OUT=$(top_ECO) \
	  SLICE_VIEWS=$(BUILD)/fmc_slice/abstract TOP_ECO_HOLD_MARGIN=9 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)
	grep FLW-097 $(top_ECO)/eco.log
	$(call router_script,scripts/write_def.tcl,$(top_ECO)/def.log,DATABASE=$(top_FINAL_DB) DEF=$(top_ECO)/results/6_final.def)
	cp $(top_WORK)/objects/fmc_slice.gds $(top_ECO)/objects/fmc_slice.gds
	$(call layout,$(top_CONFIG),$(top_ECO),do-gds)
	touch $@

.PHONY: top-eco
top-eco: $(top_WORK)/stamps/eco.done

$(top_WORK)/stamps/finish.sum: $(top_WORK)/objects/fmc_slice.gds

$(top_WORK)/objects/fmc_slice.gds: $(SLICE_GDS) flow/top/slice_gds.py
	mkdir -p $(dir $@) $(top_WORK)/logs
	klayout -zz -r flow/top/slice_gds.py -rd source=$(abspath $<) -rd target=$(abspath $@) \
	  > $(top_WORK)/logs/slice_gds.log 2>&1 || { tail -5 $(top_WORK)/logs/slice_gds.log; exit 1; }

.PHONY: top-grt-report top-final top-bumps top-route-picture top-signoff top-slack

# Overflow, timing and the spine's tracks of the flow's own global route
top-grt-report: $(top_WORK)/stamps/grt.done
	$(call layout,$(top_CONFIG),$(top_WORK),run RUN_SCRIPT=$(abspath flow/top/spine_usage.tcl) \
	  RUN_LOG_NAME_STEM=spine_usage_grt SPINE_GUIDE=$(abspath $(top_RESULTS)/route.guide)) > /dev/null
	grep -A8 '^cut' $(top_WORK)/logs/spine_usage_grt.log
	grep -A12 'Final congestion report' $(top_WORK)/logs/5_1_grt.log | tail -13
	grep -E '^(tns|wns|worst slack) (max|min)' $(top_WORK)/reports/5_global_route.rpt

# Sign-off reads a DEF and the GDS
$(top_RESULTS)/final.def: $(top_WORK)/stamps/eco.done scripts/write_def.tcl
	$(call router_script,scripts/write_def.tcl,$(top_WORK)/logs/final_def.log,DATABASE=$(top_FINAL_DB) DEF=$@)

$(top_RESULTS)/final.gds: $(top_WORK)/stamps/eco.done scripts/gds_fixed_dates.py
	python3 scripts/gds_fixed_dates.py $(top_ECO)/results/6_final.gds $@

top-final: $(top_RESULTS)/final.def $(top_RESULTS)/final.gds

# Feed points under the bumps, for [power] of the sign-off configuration
top-bumps: $(top_WORK)/stamps/finish.done
	$(call layout,$(top_CONFIG),$(top_WORK),run RUN_SCRIPT=$(abspath flow/top/bump_sources.tcl) \
	  RUN_LOG_NAME_STEM=bump_sources BUMP_DB=6_final.odb BUMP_SOURCES=$(abspath $(top_RESULTS)/bump_sources.toml)) > /dev/null
	head -1 $(top_RESULTS)/bump_sources.toml
	grep -E '^(VDD|VSS):' $(top_WORK)/logs/bump_sources.log

# The router draws no picture, so the open tool draws it from the DEF.
top-route-picture: $(top_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen $(call layout,$(top_CONFIG),$(top_WORK),run RUN_SCRIPT=$(abspath flow/top/place_image.tcl) \
	  RUN_LOG_NAME_STEM=route_image OPENROAD_EXE=$$(command -v openroad) IMAGE_DEF=$(abspath $<) \
	  IMAGE_PNG=$(abspath doc/fmc_top_route.png) IMAGE_WIDTH=1000 IMAGE_ROUTED=1) > /dev/null

top-signoff: top-final end-reason-bench
	signoff run signoff/fmc_top.toml -j $(THREADS) --out $(BUILD)/signoff/fmc_top

top-slack: top-final end-reason-bench
	signoff run signoff/fmc_top.toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/fmc_top_slack

# --------------------------------------------------------------------------
# Level shorthands
# --------------------------------------------------------------------------
.PHONY: synth floorplan place def check picture early equiv
synth floorplan place def check picture early equiv: %: $(LEVEL)-%

# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------
.PHONY: model
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	! LEVEL=slice STAGE=place DEF=tests/cases/rotated_sram.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/tests/rotated_sram.log 2>&1
	grep '^FAIL macro_orientation:.*R270' $(BUILD)/tests/rotated_sram.log
include scripts/ci.mk
include tests/tests.mk
include tests/sram_clock.mk
include scripts/own_checks.mk
include scripts/ways.mk
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/power.mk
