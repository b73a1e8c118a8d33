# ==========================================================================
# xtalk.mk : router crosstalk timing of both routed levels
# ==========================================================================
.PHONY: xtalk-report test-xtalk-report

XTALK_VIEWS          ?= $(OWN_VIEWS)
XTALK_SLICE_VIEWS    ?= $(BUILD)/fmc_slice/abstract
XTALK_OUT            ?= $(OWN)/xtalk
XTALK_LEVELS         ?= fmc_slice fmc_top
XTALK_SETUP_FLOOR_PS ?= 0
XTALK_HOLD_FLOOR_PS  ?= 0

xtalk-report test-xtalk-report: THREADS := 4

# $(call xtalk_session,level,corner,views,folder,setup floor,hold floor)
# The router cannot read the .odb that sign-off writes, so the session
# takes the DEF beside it.
xtalk_session = { env LEVEL=$(1) CORNER=$(2) DELAYS=$(if $(filter SS,$(2)),max,min) MODES="plain xt_only aim" \
  DATABASE=$(3)/$(1)/layout/final.def SPEF=$(3)/$(1)/parasitics/$(2).spef SDC=constraints/$(1)_func.sdc \
  EXTRA_LEF="$(if $(filter fmc_top,$(1)),$(XTALK_SLICE_VIEWS)/fmc_slice.lef)" \
  EXTRA_LIBERTY="$(if $(filter fmc_top,$(1)),$(XTALK_SLICE_VIEWS)/fmc_slice_$(if $(filter SS,$(2)),slow,fast).lib)" \
  SETUP_FLOOR=$(5) HOLD_FLOOR=$(6) OUTPUT_PREFIX=$(4)/$(1)_$(2) \
  timeout 900 $(ROUTER) -threads $(THREADS) -no_init -exit tools/xtalk/xtalk_timing.tcl > $(4)/$(1)_$(2).log 2>&1; \
  echo $$? > $(4)/$(1)_$(2).log.rc; }

# $(call xtalk_run,views,folder,levels,setup floor,hold floor), one command:
# the SS and FF sessions of a level side by side, then the report
xtalk_run = rm -rf $(2) && mkdir -p $(2) && { \
  $(foreach level,$(3),$(call xtalk_session,$(level),SS,$(1),$(2),$(4),$(5)) & \
    $(call xtalk_session,$(level),FF,$(1),$(2),$(4),$(5)); wait; ) } && \
  python3 scripts/own/xtalk_report.py --setup-floor $(4) --hold-floor $(5) \
    $(foreach level,$(3),--level $(level)=$(2)/$(level)_SS.log$(comma)$(2)/$(level)_FF.log \
      --detail $(level)=$(1)/$(level)/parasitics/SS.spef$(comma)$(1)/$(level)/layout/final.def) \
    > $(2)/report.txt 2>&1; status=$$?; cat $(2)/report.txt; exit $$status

xtalk-report:
	$(call xtalk_run,$(XTALK_VIEWS),$(XTALK_OUT),$(XTALK_LEVELS),$(XTALK_SETUP_FLOOR_PS),$(XTALK_HOLD_FLOOR_PS))

# --------------------------------------------------------------------------
# Where the crosstalk-only setup ends lose their time
# --------------------------------------------------------------------------
# For one level at SS: for each failing end, the pin where the router's
# crosstalk-only arrival grows most over the plain one
# (tools/xtalk/stage_steps.tcl), and a summary. A report, not a check.
XTALK_STEPS_LEVEL ?= fmc_slice
XTALK_STEPS_OUT   ?= $(OWN)/xtalk_steps

.PHONY: xtalk-steps
xtalk-steps: THREADS := 4
xtalk-steps:
	rm -rf $(XTALK_STEPS_OUT) && mkdir -p $(XTALK_STEPS_OUT)
	env LEVEL=$(XTALK_STEPS_LEVEL) CORNER=SS SETUP_FLOOR=$(XTALK_SETUP_FLOOR_PS) \
	  DATABASE=$(XTALK_VIEWS)/$(XTALK_STEPS_LEVEL)/layout/final.def SPEF=$(XTALK_VIEWS)/$(XTALK_STEPS_LEVEL)/parasitics/SS.spef \
	  SDC=constraints/$(XTALK_STEPS_LEVEL)_func.sdc \
	  EXTRA_LEF="$(if $(filter fmc_top,$(XTALK_STEPS_LEVEL)),$(XTALK_SLICE_VIEWS)/fmc_slice.lef)" \
	  EXTRA_LIBERTY="$(if $(filter fmc_top,$(XTALK_STEPS_LEVEL)),$(XTALK_SLICE_VIEWS)/fmc_slice_slow.lib)" \
	  STEPS=$(XTALK_STEPS_OUT)/steps.txt OUTPUT_PREFIX=$(XTALK_STEPS_OUT)/$(XTALK_STEPS_LEVEL)_SS \
	  timeout 1200 $(ROUTER) -threads $(THREADS) -no_init -exit tools/xtalk/stage_steps.tcl > $(XTALK_STEPS_OUT)/session.log 2>&1 \
	  || { tail -5 $(XTALK_STEPS_OUT)/session.log; exit 1; }
	grep '^DONE stage-steps' $(XTALK_STEPS_OUT)/session.log
	python3 tools/xtalk/steps_summary.py $(XTALK_STEPS_OUT)/steps.txt | tee $(XTALK_STEPS_OUT)/summary.txt

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# A slice without parasitics, the views under floors far below every
# slack and then with the hold floor at +50 ps, and slice logs cut short
# and with an unreadable figure
XTALK_TESTS = $(OWN)/tests/xtalk

test-xtalk-report:
	rm -rf $(XTALK_TESTS) && mkdir -p $(XTALK_TESTS)/no_spef/fmc_slice/parasitics
	ln -s $(abspath $(XTALK_VIEWS)/fmc_slice/layout) $(XTALK_TESTS)/no_spef/fmc_slice/layout
	! ( $(call xtalk_run,$(XTALK_TESTS)/no_spef,$(XTALK_TESTS)/missing,fmc_slice,0,0) ) > $(XTALK_TESTS)/missing.log 2>&1
	grep '^FAIL xtalk-report: fmc_slice: fmc_slice SS session: FAIL xtalk-timing: .*/no_spef/fmc_slice/parasitics/SS.spef is missing' $(XTALK_TESTS)/missing.log
	( $(call xtalk_run,$(XTALK_VIEWS),$(XTALK_TESTS)/low,$(XTALK_LEVELS),-1000,-1000) ) > $(XTALK_TESTS)/low.log 2>&1
	grep '^PASS xtalk-report$$' $(XTALK_TESTS)/low.log
	! ( $(call xtalk_run,$(XTALK_VIEWS),$(XTALK_TESTS)/high,$(XTALK_LEVELS),-1000,+50) ) > $(XTALK_TESTS)/high.log 2>&1
	grep '^FAIL xtalk-report: .*fmc_slice [0-9]* crosstalk-only hold ends at FF below +50.0 ps' $(XTALK_TESTS)/high.log
	mkdir -p $(XTALK_TESTS)/cut $(XTALK_TESTS)/garbled
	cp $(XTALK_TESTS)/low/fmc_slice_*.log* $(XTALK_TESTS)/cut/
	cp $(XTALK_TESTS)/low/fmc_slice_*.log* $(XTALK_TESTS)/garbled/
	offset=$$(grep -b -m1 '^RESULT SS xt_only' $(XTALK_TESTS)/low/fmc_slice_SS.log | cut -d: -f1) && \
	  head -c $$((offset + 30)) $(XTALK_TESTS)/low/fmc_slice_SS.log > $(XTALK_TESTS)/cut/fmc_slice_SS.log
	! python3 scripts/own/xtalk_report.py --setup-floor -1000 --hold-floor -1000 \
	  --level fmc_slice=$(XTALK_TESTS)/cut/fmc_slice_SS.log,$(XTALK_TESTS)/cut/fmc_slice_FF.log > $(XTALK_TESTS)/cut.log 2>&1
	grep '^FAIL xtalk-report: fmc_slice: fmc_slice SS session has no DONE line' $(XTALK_TESTS)/cut.log
	sed 's/^\(RESULT SS xt_only .* worst \)[-0-9.]*/\1n\/a/' $(XTALK_TESTS)/low/fmc_slice_SS.log > $(XTALK_TESTS)/garbled/fmc_slice_SS.log
	! cmp -s $(XTALK_TESTS)/low/fmc_slice_SS.log $(XTALK_TESTS)/garbled/fmc_slice_SS.log
	! python3 scripts/own/xtalk_report.py --setup-floor -1000 --hold-floor -1000 \
	  --level fmc_slice=$(XTALK_TESTS)/garbled/fmc_slice_SS.log,$(XTALK_TESTS)/garbled/fmc_slice_FF.log > $(XTALK_TESTS)/garbled.log 2>&1
	grep '^FAIL xtalk-report: fmc_slice: .*fmc_slice_SS.log line [0-9]* not understood: RESULT SS xt_only' $(XTALK_TESTS)/garbled.log
