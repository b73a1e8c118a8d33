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
ECO_LEFS      = --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(slice_VIEWS)/fmc_slice.lef

.PHONY: eco-sources eco-synth eco-edits eco-layout eco-final eco-frozen-table eco-signoff eco-slack

# --------------------------------------------------------------------------
# Patched copies
# --------------------------------------------------------------------------
# The RTL and the tests are copied apart, so that a test change does not
# run the ECO again. A patch that no longer applies exactly stops the build.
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

$(ECO)/stamps/tests.sum: FORCE
	$(call stamp,$@,eco/tb.patch eco/tests.patch tb/fmc_top_tb.sv tests/flush_hold/fmc_flush_hold_tb.sv)

$(ECO)/stamps/tests.done: $(ECO)/stamps/tests.sum
	rm -rf $(ECO)/tb $(ECO)/tests
	mkdir -p $(ECO)/tests/flush_hold
	cp -r tb $(ECO)/
	cp tests/flush_hold/fmc_flush_hold_tb.sv $(ECO)/tests/flush_hold/
	$(call apply_patches,eco/tb.patch eco/tests.patch)
	touch $@

eco-sources: $(ECO)/stamps/rtl.done $(ECO)/stamps/tests.done

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The flow's own script, settings, unused-cell list and slice view
$(ECO)/stamps/synth.sum: FORCE | $(ECO)/stamps/rtl.done
	$(call stamp,$@,$(ECO)/stamps/rtl.sum $(top_SDC) flow/dont_use.txt tools/synth.tcl tools/tools.mk $(top_SYNTH_INPUTS))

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

eco-signoff: eco-final eco-sources
	signoff run signoff/fmc_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff/fmc_top_eco

eco-slack: eco-final eco-sources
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
# The flush-hold traffic on the patched RTL: the second flush parks at
# once, desc_ready is never low for longer than behind one flush, and the
# broken copies of the patched dispatch are caught. The two-flush runs take
# the longest low run of the single flush from the pass run.
ECO_TESTS     := $(ECO)/tests_run
ECO_HOLD_TB   := model/fmc_ref_pkg.sv $(ECO)/tests/flush_hold/fmc_flush_hold_tb.sv
ECO_PARK_TB   := model/fmc_ref_pkg.sv $(ECO)/tests/flush_park/fmc_flush_park_tb.sv
ECO_HOLD_RUN   = tests/expect.sh $(1) $(2).log "TEST PASS" $(call simulate,$(3),fmc_flush_hold_tb,1) $(4)
ECO_PARK_RUN   = tests/expect.sh pass $(1).log "BENCH PASS" $(call simulate,$(ECO_TESTS)/park.f,fmc_flush_park_tb,1) $(2)
single_low     = $$(sed -n 's/^FIGURE flush_low_single //p' $(ECO_TESTS)/pass_only.log)

# $(call eco_broken,folder,file,sed expression): a broken copy of the
# patched RTL
define eco_broken
	rm -rf $(1) && mkdir -p $(1)/rtl && cp $(ECO)/rtl/*.sv $(1)/rtl/
	sed -i -e $(3) $(1)/rtl/$(2)
	! cmp -s $(ECO)/rtl/$(2) $(1)/rtl/$(2) || { echo "$(1): patch did not apply to $(2)"; exit 1; }
	$(call file_list,$(1).f,$(addprefix $(1)/,$(top_SOURCES)) $(ECO_HOLD_TB))
endef

.PHONY: eco-tests eco-flush-tests eco-park-tests eco-wrap-tests
eco-tests: eco-equiv test-eco-equiv eco-flush-tests eco-park-tests eco-wrap-tests

eco-flush-tests: eco-sources
	rm -rf $(ECO_TESTS)/hold && mkdir -p $(ECO_TESTS)/hold
	$(call file_list,$(ECO_TESTS)/hold.f,$(ECO_SOURCES) $(ECO_HOLD_TB))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/pass_only,$(ECO_TESTS)/hold.f,+pass_only)
	test -n "$(single_low)"
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/between_0,$(ECO_TESTS)/hold.f,+between=0 +single_low=$(single_low))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/between_60000,$(ECO_TESTS)/hold.f,+between=60000 +single_low=$(single_low))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/between_240000,$(ECO_TESTS)/hold.f,+between=240000 +single_low=$(single_low))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/extra_1,$(ECO_TESTS)/hold.f,+between=0 +extra=1 +single_low=$(single_low))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/extra_2,$(ECO_TESTS)/hold.f,+between=0 +extra=2 +single_low=$(single_low))
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/coincide,$(ECO_TESTS)/hold.f,+coincide=24)
	$(call ECO_HOLD_RUN,pass,$(ECO_TESTS)/pass_contend,$(ECO_TESTS)/hold.f,+pass_only +contend +warm=60000)
	$(call eco_broken,$(ECO_TESTS)/hold/never_counted,fmc_dispatch.sv,'s/flush_waiting <= flush_waiting + 3'"'"'(flush_park) - 3'"'"'(waiting_go);/flush_waiting <= flush_waiting - 3'"'"'(waiting_go);/')
	$(call ECO_HOLD_RUN,fail,$(ECO_TESTS)/hold/never_counted,$(ECO_TESTS)/hold/never_counted.f,+between=60000 +single_low=$(single_low))
	$(call eco_broken,$(ECO_TESTS)/hold/go_outstanding,fmc_dispatch.sv,'s/assign waiting_go    = (flush_waiting != 3'"'"'d0) & ~flush_outstanding &/assign waiting_go    = (flush_waiting != 3'"'"'d0) \&/')
	$(call ECO_HOLD_RUN,fail,$(ECO_TESTS)/hold/go_outstanding,$(ECO_TESTS)/hold/go_outstanding.f,+between=60000 +single_low=$(single_low))
	$(call eco_broken,$(ECO_TESTS)/hold/park_no_reply,fmc_dispatch.sv,'s/reply_valid <= reply_push;/reply_valid <= reply_push \& ~flush_park;/')
	$(call ECO_HOLD_RUN,fail,$(ECO_TESTS)/hold/park_no_reply,$(ECO_TESTS)/hold/park_no_reply.f,+between=60000 +single_low=$(single_low))
	$(call eco_broken,$(ECO_TESTS)/hold/both_no_decrement,fmc_dispatch.sv,'s/flush_waiting <= flush_waiting + 3'"'"'(flush_park) - 3'"'"'(waiting_go);/flush_waiting <= flush_park ? flush_waiting + 3'"'"'d1 : flush_waiting - 3'"'"'(waiting_go);/')
	$(call ECO_HOLD_RUN,fail,$(ECO_TESTS)/hold/both_no_decrement,$(ECO_TESTS)/hold/both_no_decrement.f,+coincide=24)
	$(call eco_broken,$(ECO_TESTS)/hold/packet_shares_credit,fmc_dispatch.sv,'s/credit_available\[head_slice\] & ~waiting_go;/credit_available[head_slice];/')
	$(call ECO_HOLD_RUN,fail,$(ECO_TESTS)/hold/packet_shares_credit,$(ECO_TESTS)/hold/packet_shares_credit.f,+between=60000 +single_low=$(single_low))

# Broken copies for the reset runs drop the reset of one register. Each
# copy starts that register at zero and holds it while the reset stages
# are still unknown after power-up, because the simulator starts registers
# unknown and would show the fault before the reset under test. The first
# error must therefore come after the reset.
# $(call eco_broken_park,folder,file,sed expression,lines changed)
define eco_broken_park
	rm -rf $(1) && mkdir -p $(1)/rtl && cp $(ECO)/rtl/*.sv $(1)/rtl/
	sed -i -e $(3) $(1)/rtl/$(2)
	test "$$(diff $(ECO)/rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = $(4) || { echo "$(1): patch did not apply to $(2)"; exit 1; }
	$(call file_list,$(1).f,$(addprefix $(1)/,$(top_SOURCES)) $(ECO_PARK_TB))
endef

# $(call eco_park_broken_run,folder,plusargs)
define eco_park_broken_run
	tests/expect.sh fail $(1).log "BENCH PASS" $(call simulate,$(1).f,fmc_flush_park_tb,1) $(2)
	sed -n '/^ERROR\|: reset asserted/{p;q}' $(1).log | grep -q 'reset asserted' || { echo "$(1): error before the reset"; exit 1; }
endef

ECO_BROKEN_PARK := $(ECO_TESTS)/park/broken

# The port-only bench of the sign-off variant, in the simulator. The reset
# runs assert rst_n early and late in the first pass, with two and three
# flushes parked behind it.
eco-park-tests: eco-sources
	mkdir -p $(ECO_TESTS)/park
	$(call file_list,$(ECO_TESTS)/park.f,$(ECO_SOURCES) $(ECO_PARK_TB))
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/single,+flushes=1)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/two_0,+flushes=2 +between=0)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/two_60000,+flushes=2 +between=60000)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/two_240000,+flushes=2 +between=240000)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/three,+flushes=3)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/four,+flushes=4)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/reset_three,+flushes=3 +reset_during=1000)
	$(call ECO_PARK_RUN,$(ECO_TESTS)/park/reset_four,+flushes=4 +reset_during=200000)
	$(call eco_broken_park,$(ECO_BROKEN_PARK)/waiting_kept,fmc_dispatch.sv,'s/^\( *logic \[2:0\] *flush_waiting\);/\1 = 3'"'"'d0;/; s/flush_waiting <= 3'"'"'d0;/flush_waiting <= flush_waiting;/; s/flush_waiting <= flush_waiting + 3'"'"'(flush_park)/if (rst_n) &/',3)
	$(call eco_park_broken_run,$(ECO_BROKEN_PARK)/waiting_kept,+flushes=3 +reset_during=1000)
	$(call eco_broken_park,$(ECO_BROKEN_PARK)/outstanding_kept,fmc_dispatch.sv,'s/^\( *logic *flush_outstanding\);/\1 = 1'"'"'b0;/; 0$(comma)/flush_outstanding <= 1'"'"'b0;/s//flush_outstanding <= flush_outstanding;/',2)
	$(call eco_park_broken_run,$(ECO_BROKEN_PARK)/outstanding_kept,+flushes=3 +reset_during=1000)
	$(call eco_broken_park,$(ECO_BROKEN_PARK)/markers_kept,fmc_export.sv,'s/^\( *logic \[3:0\] *marker_seen\);/\1 = 4'"'"'d0;/; 0$(comma)/marker_seen <= 4'"'"'d0;/s//marker_seen <= marker_seen;/; s/marker_seen <= marker_seen | head_marker;/if (rst_n) &/',3)
	$(call eco_park_broken_run,$(ECO_BROKEN_PARK)/markers_kept,+flushes=4 +reset_during=200000)
	grep '^FIGURE' $(ECO_TESTS)/park/*.log

# The wrap of now under the patched testbench and RTL
ECO_WRAP_TB := model/fmc_ref_pkg.sv $(ECO)/tb/fmc_top_tb.sv tests/wrap/fmc_top_wrap_tb.sv

eco-wrap-tests: eco-sources
	mkdir -p $(ECO_TESTS)/wrap
	$(call file_list,$(ECO_TESTS)/wrap.f,$(ECO_SOURCES) $(ECO_WRAP_TB))
	$(call WRAP_RUN,pass,$(ECO_TESTS)/wrap/protocol_100,$(ECO_TESTS)/wrap.f,protocol,16777116)
	$(call WRAP_RUN,pass,$(ECO_TESTS)/wrap/commands_200,$(ECO_TESTS)/wrap.f,commands,16777016)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The router draws no picture, so the open tool draws the ECO's window.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen $(call layout,$(top_CONFIG),$(ECO_TOP),run RUN_SCRIPT=$(abspath flow/eco/eco_image.tcl) \
	  RUN_LOG_NAME_STEM=eco_image OPENROAD_EXE=$$(command -v openroad) IMAGE_DEF=$(abspath $<) \
	  IMAGE_PNG=$(abspath doc/fmc_top_eco.png) IMAGE_WIDTH=900) > /dev/null
