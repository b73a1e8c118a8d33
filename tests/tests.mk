# ==========================================================================
# tests.mk : own tests outside the sign-off benches
# ==========================================================================
TESTS_WORK  := $(BUILD)/verif/tests
CELL_MODELS := tests/models/fmc_cell_models.sv
SLICE_RTL    = $(call json,designs/fmc_slice.json,d["files"])
TOP_RTL      = $(call json,design.json,d["files"])

.PHONY: tests test-overflow test-wrap test-flush-hold bench-sim
tests: test-overflow test-wrap test-flush-hold test-flush-park test-visit-three test-active-age test-reset-copies test-sram-clock test-sram-clock-late test-sram-read-window test-end-reason test-reset-ready

# $(call broken_rtl,folder,file,sed expression)
# A copy of the RTL with one rule broken. A pattern that no longer matches
# stops the target, so that a reworded line cannot pass unnoticed.
define broken_rtl
	rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/*.sv $(1)/rtl/
	sed -i -e $(3) $(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(1)/rtl/$(2) || { echo "$(1): patch did not apply to $(2)"; exit 1; }
endef

# $(call file_list,list file,sources)
define file_list
	mkdir -p $(dir $(1))
	printf '%s\n' $(CELL_MODELS) $(2) > $(1)
endef

# --------------------------------------------------------------------------
# Counter overflow on preloaded records
# --------------------------------------------------------------------------
OVERFLOW      := $(TESTS_WORK)/overflow
OVERFLOW_TB   := model/fmc_ref_pkg.sv tests/overflow/fmc_overflow_tb.sv
OVERFLOW_RUN   = tests/expect.sh $(1) $(2).log "TEST PASS" $(call simulate,$(2).f,fmc_overflow_tb,1)

test-overflow:
	$(call file_list,$(OVERFLOW)/good.f,$(SLICE_RTL) $(OVERFLOW_TB))
	$(call OVERFLOW_RUN,pass,$(OVERFLOW)/good)
	$(call broken_rtl,$(OVERFLOW)/no_overflow,fmc_slice_update.sv,'s/= hit_source\[s\] & !source_overflow\[s\];/= hit_source[s];/')
	$(call file_list,$(OVERFLOW)/no_overflow.f,$(addprefix $(OVERFLOW)/no_overflow/,$(SLICE_RTL)) $(OVERFLOW_TB))
	$(call OVERFLOW_RUN,fail,$(OVERFLOW)/no_overflow)
	$(call broken_rtl,$(OVERFLOW)/mask_kept,fmc_slice_update.sv,'s/ & ~(write_record_ways & {WAYS{overflowed}})//')
	$(call file_list,$(OVERFLOW)/mask_kept.f,$(addprefix $(OVERFLOW)/mask_kept/,$(SLICE_RTL)) $(OVERFLOW_TB))
	$(call OVERFLOW_RUN,fail,$(OVERFLOW)/mask_kept)
	$(call broken_rtl,$(OVERFLOW)/mask_kept_evict,fmc_slice_update.sv,'s/<= mask_q & ~write_key_ways &/<= mask_q \&/')
	$(call file_list,$(OVERFLOW)/mask_kept_evict.f,$(addprefix $(OVERFLOW)/mask_kept_evict/,$(SLICE_RTL)) $(OVERFLOW_TB))
	$(call OVERFLOW_RUN,fail,$(OVERFLOW)/mask_kept_evict)

# --------------------------------------------------------------------------
# Ages across the wrap of now
# --------------------------------------------------------------------------
# Each run starts now below 2^24, so that the wrap falls into the idle phase
# (80 ticks below), the active phase (250) or the phase of short timeouts
# with expire_en low (600) of the expiry run.
WRAP      := $(TESTS_WORK)/wrap
WRAP_TB   := model/fmc_ref_pkg.sv tb/fmc_top_tb.sv tests/wrap/fmc_top_wrap_tb.sv
WRAP_RUN   = tests/expect.sh $(1) $(2).log "BENCH PASS" $(call simulate,$(3),fmc_top_wrap_tb,1) +test=$(4) +now_start=$(5)

test-wrap:
	$(call file_list,$(WRAP)/good.f,$(TOP_RTL) $(WRAP_TB))
	$(call WRAP_RUN,pass,$(WRAP)/expiry_80,$(WRAP)/good.f,expiry,16777136)
	$(call WRAP_RUN,pass,$(WRAP)/expiry_250,$(WRAP)/good.f,expiry,16776966)
	$(call WRAP_RUN,pass,$(WRAP)/expiry_600,$(WRAP)/good.f,expiry,16776616)
	$(call WRAP_RUN,pass,$(WRAP)/commands_200,$(WRAP)/good.f,commands,16777016)
	$(call WRAP_RUN,pass,$(WRAP)/protocol_100,$(WRAP)/good.f,protocol,16777116)
	$(call broken_rtl,$(WRAP)/no_window_wrap,fmc_slice_expiry.sv,'s/<= \(idle\|active\)_bound\[24\];/<= 1'"'"'b0;/')
	$(call file_list,$(WRAP)/no_window_wrap.f,$(addprefix $(WRAP)/no_window_wrap/,$(TOP_RTL)) $(WRAP_TB))
	$(call WRAP_RUN,fail,$(WRAP)/no_window_wrap_80,$(WRAP)/no_window_wrap.f,expiry,16777136)
	$(call WRAP_RUN,fail,$(WRAP)/no_window_wrap_250,$(WRAP)/no_window_wrap.f,expiry,16776966)

# --------------------------------------------------------------------------
# Sign-off benches in the simulator
# --------------------------------------------------------------------------
# Every run of both benches, as design.json and designs/fmc_slice.json list
# them, in the simulator of tools/ in place of Verilator.
BENCH_SIM := $(TESTS_WORK)/bench_sim
bench_field = python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"]; print("\n".join($(2)))' $(1)

bench-sim:
	$(call file_list,$(BENCH_SIM)/top.f,$(TOP_RTL) $(call json,design.json,d["bench"]["files"]))
	$(call file_list,$(BENCH_SIM)/slice.f,$(SLICE_RTL) $(call json,designs/fmc_slice.json,d["bench"]["files"]))
	$(call bench_field,design.json,d["plusargs"]) | while read -r plusargs; do \
	  tests/expect.sh pass $(BENCH_SIM)/top/$$(echo $$plusargs | sed -e 's/^+//' -e 's/ +/_/g' -e 's/=/-/g').log "BENCH PASS" \
	    $(call simulate,$(BENCH_SIM)/top.f,fmc_top_tb,1) $$plusargs +period_ns=0.889 || exit 1; \
	done
	$(call bench_field,designs/fmc_slice.json,d["plusargs"]) | while read -r plusargs; do \
	  tests/expect.sh pass $(BENCH_SIM)/slice/$$(echo $$plusargs | sed -e 's/^+//' -e 's/ +/_/g' -e 's/=/-/g').log "BENCH PASS" \
	    $(call simulate,$(BENCH_SIM)/slice.f,fmc_slice_tb,1) $$plusargs +period_ns=0.889 || exit 1; \
	done

# --------------------------------------------------------------------------
# Flushes behind flushes
# --------------------------------------------------------------------------
# Slice 0 takes new flows at its full rate on a full cache. A second flush
# follows the first after 0, 60,000 or 240,000 cycles of that traffic, or
# one or two more follow at once; it parks at dispatch, and desc_ready is
# never low for longer than behind one flush. The pass runs send one flush
# and time its whole pass under the same traffic, or with new flows for all
# four slices in turn; the other runs take the longest low run of the
# single flush from the first of them.
FLUSH_HOLD     := $(TESTS_WORK)/flush_hold
FLUSH_HOLD_TB  := model/fmc_ref_pkg.sv tests/flush_hold/fmc_flush_hold_tb.sv
FLUSH_HOLD_RUN  = tests/expect.sh $(1) $(2).log "TEST PASS" $(call simulate,$(3),fmc_flush_hold_tb,1) $(4)
single_low      = $$(sed -n 's/^FIGURE flush_low_single //p' $(FLUSH_HOLD)/pass_only.log)

# $(call flush_broken,folder,file,sed expression)
define flush_broken
	$(call broken_rtl,$(1),$(2),$(3))
	$(call file_list,$(1).f,$(addprefix $(1)/,$(TOP_RTL)) $(FLUSH_HOLD_TB))
endef

test-flush-hold:
	$(call file_list,$(FLUSH_HOLD)/good.f,$(TOP_RTL) $(FLUSH_HOLD_TB))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/pass_only,$(FLUSH_HOLD)/good.f,+pass_only)
	test -n "$(single_low)"
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/between_0,$(FLUSH_HOLD)/good.f,+between=0 +single_low=$(single_low))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/between_60000,$(FLUSH_HOLD)/good.f,+between=60000 +single_low=$(single_low))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/between_240000,$(FLUSH_HOLD)/good.f,+between=240000 +single_low=$(single_low))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/extra_1,$(FLUSH_HOLD)/good.f,+between=0 +extra=1 +single_low=$(single_low))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/extra_2,$(FLUSH_HOLD)/good.f,+between=0 +extra=2 +single_low=$(single_low))
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/coincide,$(FLUSH_HOLD)/good.f,+coincide=24)
	$(call FLUSH_HOLD_RUN,pass,$(FLUSH_HOLD)/pass_contend,$(FLUSH_HOLD)/good.f,+pass_only +contend +warm=60000)
	$(call flush_broken,$(FLUSH_HOLD)/never_counted,fmc_dispatch.sv,'s/flush_waiting <= flush_waiting + 3'"'"'(flush_park) - 3'"'"'(waiting_go);/flush_waiting <= flush_waiting - 3'"'"'(waiting_go);/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/never_counted,$(FLUSH_HOLD)/never_counted.f,+between=60000 +single_low=$(single_low))
	$(call flush_broken,$(FLUSH_HOLD)/go_outstanding,fmc_dispatch.sv,'s/assign waiting_go    = (flush_waiting != 3'"'"'d0) & ~flush_outstanding &/assign waiting_go    = (flush_waiting != 3'"'"'d0) \&/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/go_outstanding,$(FLUSH_HOLD)/go_outstanding.f,+between=60000 +single_low=$(single_low))
	$(call flush_broken,$(FLUSH_HOLD)/park_no_reply,fmc_dispatch.sv,'s/reply_valid <= reply_push;/reply_valid <= reply_push \& ~flush_park;/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/park_no_reply,$(FLUSH_HOLD)/park_no_reply.f,+between=60000 +single_low=$(single_low))
	$(call flush_broken,$(FLUSH_HOLD)/both_no_decrement,fmc_dispatch.sv,'s/flush_waiting <= flush_waiting + 3'"'"'(flush_park) - 3'"'"'(waiting_go);/flush_waiting <= flush_park ? flush_waiting + 3'"'"'d1 : flush_waiting - 3'"'"'(waiting_go);/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/both_no_decrement,$(FLUSH_HOLD)/both_no_decrement.f,+coincide=24)
	$(call flush_broken,$(FLUSH_HOLD)/packet_shares_credit,fmc_dispatch.sv,'s/credit_available\[head_slice\] & ~waiting_go;/credit_available[head_slice];/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/packet_shares_credit,$(FLUSH_HOLD)/packet_shares_credit.f,+between=60000 +single_low=$(single_low))
	$(call flush_broken,$(FLUSH_HOLD)/reserve_late,fmc_slice_issue.sv,'s/else if (slot & scan_busy & !reserve_due) begin/else if (slot \& scan_busy \& !reserve_due \& !issue_update) begin/')
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/reserve_late,$(FLUSH_HOLD)/reserve_late.f,+pass_only)

# --------------------------------------------------------------------------
# Parked flushes at the ports
# --------------------------------------------------------------------------
# The port-only flush bench, also an extra bench of the top's sign-off. The
# reset runs assert rst_n early and late in the first pass, with two and
# three flushes parked behind it. Broken copies for the reset runs drop the
# reset of one register; each copy starts that register at zero and holds
# it while the reset stages are still unknown after power-up, because the
# simulator starts registers unknown and would show the fault before the
# reset under test. The first error must therefore come after the reset.
FLUSH_PARK     := $(TESTS_WORK)/flush_park
FLUSH_PARK_TB  := model/fmc_ref_pkg.sv tests/flush_park/fmc_flush_park_tb.sv
FLUSH_PARK_RUN  = tests/expect.sh pass $(1).log "BENCH PASS" $(call simulate,$(FLUSH_PARK)/good.f,fmc_flush_park_tb,1) $(2)

# $(call park_broken,folder,file,sed expression,lines changed)
define park_broken
	rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/*.sv $(1)/rtl/
	sed -i -e $(3) $(1)/rtl/$(2)
	test "$$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = $(4) || { echo "$(1): patch did not apply to $(2)"; exit 1; }
	$(call file_list,$(1).f,$(addprefix $(1)/,$(TOP_RTL)) $(FLUSH_PARK_TB))
endef

# $(call park_broken_run,folder,plusargs)
define park_broken_run
	tests/expect.sh fail $(1).log "BENCH PASS" $(call simulate,$(1).f,fmc_flush_park_tb,1) $(2)
	sed -n '/^ERROR\|: reset asserted/{p;q}' $(1).log | grep -q 'reset asserted' || { echo "$(1): error before the reset"; exit 1; }
endef

.PHONY: test-flush-park
test-flush-park:
	$(call file_list,$(FLUSH_PARK)/good.f,$(TOP_RTL) $(FLUSH_PARK_TB))
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/single,+flushes=1)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/two_0,+flushes=2 +between=0)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/two_60000,+flushes=2 +between=60000)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/two_240000,+flushes=2 +between=240000)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/three,+flushes=3)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/four,+flushes=4)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/reset_three,+flushes=3 +reset_during=1000)
	$(call FLUSH_PARK_RUN,$(FLUSH_PARK)/reset_four,+flushes=4 +reset_during=200000)
	$(call park_broken,$(FLUSH_PARK)/waiting_kept,fmc_dispatch.sv,'s/^\( *logic \[2:0\] *flush_waiting\);/\1 = 3'"'"'d0;/; s/flush_waiting <= 3'"'"'d0;/flush_waiting <= flush_waiting;/; s/flush_waiting <= flush_waiting + 3'"'"'(flush_park)/if (rst_n) &/',3)
	$(call park_broken_run,$(FLUSH_PARK)/waiting_kept,+flushes=3 +reset_during=1000)
	$(call park_broken,$(FLUSH_PARK)/outstanding_kept,fmc_dispatch.sv,'s/^\( *logic *flush_outstanding\);/\1 = 1'"'"'b0;/; 0$(comma)/flush_outstanding <= 1'"'"'b0;/s//flush_outstanding <= flush_outstanding;/',2)
	$(call park_broken_run,$(FLUSH_PARK)/outstanding_kept,+flushes=3 +reset_during=1000)
	$(call park_broken,$(FLUSH_PARK)/markers_kept,fmc_export.sv,'s/^\( *logic \[3:0\] *marker_seen\);/\1 = 4'"'"'d0;/; 0$(comma)/marker_seen <= 4'"'"'d0;/s//marker_seen <= marker_seen;/; s/marker_seen <= marker_seen | head_marker;/if (rst_n) &/',3)
	$(call park_broken_run,$(FLUSH_PARK)/markers_kept,+flushes=4 +reset_during=200000)
	grep '^FIGURE' $(FLUSH_PARK)/*.log

# A visit that needs three free entries stays within the bound under the
# traffic of this testbench, so the copy is not caught here and the target
# fails. It is kept apart from the tests as a listed miss of the top-level
# traffic. test-visit-three catches the same copy at the slice.
.PHONY: test-flush-hold-visit-three
test-flush-hold-visit-three:
	$(call broken_rtl,$(FLUSH_HOLD)/visit_three,fmc_slice_issue.sv,'s/room_scan    = evict_free > in_flight + 3.d1;/room_scan    = evict_free > in_flight + 3'"'"'d2;/')
	$(call file_list,$(FLUSH_HOLD)/visit_three.f,$(addprefix $(FLUSH_HOLD)/visit_three/,$(TOP_RTL)) $(FLUSH_HOLD_TB))
	$(call FLUSH_HOLD_RUN,fail,$(FLUSH_HOLD)/visit_three,$(FLUSH_HOLD)/visit_three.f,+pass_only +contend +warm=60000)

# --------------------------------------------------------------------------
# Scanner with two free eviction entries
# --------------------------------------------------------------------------
# The slice gets no export credits and two evictions fill half of its
# buffer. Saturated hits and then an idle queue follow, and the scanner
# must keep issuing on the two entries left.
VISIT_THREE     := $(TESTS_WORK)/visit_three
VISIT_THREE_TB  := model/fmc_ref_pkg.sv tests/visit_three/fmc_visit_three_tb.sv
VISIT_THREE_RUN  = tests/expect.sh $(1) $(2).log "TEST PASS" $(call simulate,$(2).f,fmc_visit_three_tb,1)

.PHONY: test-visit-three
test-visit-three:
	$(call file_list,$(VISIT_THREE)/good.f,$(SLICE_RTL) $(VISIT_THREE_TB))
	$(call VISIT_THREE_RUN,pass,$(VISIT_THREE)/good)
	$(call broken_rtl,$(VISIT_THREE)/visit_three,fmc_slice_issue.sv,'s/room_scan    = evict_free > in_flight + 3.d1;/room_scan    = evict_free > in_flight + 3'"'"'d2;/')
	$(call file_list,$(VISIT_THREE)/visit_three.f,$(addprefix $(VISIT_THREE)/visit_three/,$(SLICE_RTL)) $(VISIT_THREE_TB))
	$(call VISIT_THREE_RUN,fail,$(VISIT_THREE)/visit_three)

# --------------------------------------------------------------------------
# Active ages just below 2^24
# --------------------------------------------------------------------------
# Records preloaded into ways 2 and 3 with a first tick that now has nearly
# caught up with from below, once with the active window wrapped and once
# plain. The broken copy takes its patch from a sed script, because the
# fault needs a flag carried down to one compare.
ACTIVE_AGE     := $(TESTS_WORK)/active_age
ACTIVE_AGE_TB  := model/fmc_ref_pkg.sv tests/active_age/fmc_active_age_tb.sv
ACTIVE_AGE_RUN  = tests/expect.sh $(1) $(2).log "TEST PASS" $(call simulate,$(2).f,fmc_active_age_tb,1)

.PHONY: test-active-age
test-active-age:
	$(call file_list,$(ACTIVE_AGE)/good.f,$(SLICE_RTL) $(ACTIVE_AGE_TB))
	$(call ACTIVE_AGE_RUN,pass,$(ACTIVE_AGE)/good)
	$(call broken_rtl,$(ACTIVE_AGE)/active_bit17_stuck,fmc_slice_way.sv,"$$(cat tests/active_age/active_bit17_stuck.sed)")
	$(call file_list,$(ACTIVE_AGE)/active_bit17_stuck.f,$(addprefix $(ACTIVE_AGE)/active_bit17_stuck/,$(SLICE_RTL)) $(ACTIVE_AGE_TB))
	$(call ACTIVE_AGE_RUN,fail,$(ACTIVE_AGE)/active_bit17_stuck)

# --------------------------------------------------------------------------
# Slice reset copies
# --------------------------------------------------------------------------
# The copies are proven equal to rst_stage2 from the first clock edge on,
# and the top equal, with its units cut at their ports, to a copy of itself
# whose slices all take rst_stage2. The full target cuts only the SRAM
# macros and clock gate cells and takes four to five minutes a run, so it
# stays out of the tests.
RESET_COPIES        := $(TESTS_WORK)/reset_copies
RESET_COPIES_INDUCT  = RESET_COPIES_RTL=$(2) tests/reset_copies/expect_proof.sh $(1) $(3).log '$(4)' \
                       sby -f -d $(3) tests/reset_copies/fmc_reset_copies.sby
RESET_COPIES_EQUIV   = RESET_COPIES_RTL=$(2) RESET_COPIES_GOLD=$(RESET_COPIES)/fmc_top_single.sv RESET_COPIES_SCOPE=$(5) \
                       tests/reset_copies/expect_proof.sh $(1) $(3).log '$(4)' yosys -c tests/reset_copies/fmc_top_equiv.tcl

.PHONY: test-reset-copies test-reset-copies-full reset-copies-gold
reset-copies-gold:
	mkdir -p $(RESET_COPIES)
	sed -e 's/^module fmc_top (/module fmc_top_single (/' -e 's/(rst_slice[0-3])/(rst_stage2)/' rtl/fmc_top.sv > $(RESET_COPIES)/fmc_top_single.sv
	grep -q '^module fmc_top_single (' $(RESET_COPIES)/fmc_top_single.sv
	test "$$(grep -c '\.rst_n *(rst_stage2)' $(RESET_COPIES)/fmc_top_single.sv)" = 9

test-reset-copies: reset-copies-gold
	$(call broken_rtl,$(RESET_COPIES)/from_rst_n,fmc_top.sv,'s/rst_slice2 <= rst_stage1;/rst_slice2 <= rst_n;/')
	$(call broken_rtl,$(RESET_COPIES)/late,fmc_top.sv,'s/rst_slice1 <= rst_stage1;/rst_slice1 <= rst_stage2;/')
	$(call RESET_COPIES_INDUCT,pass,rtl,$(RESET_COPIES)/induct_good,successful proof by k-induction)
	$(call RESET_COPIES_INDUCT,fail,$(RESET_COPIES)/from_rst_n/rtl,$(RESET_COPIES)/induct_from_rst_n,failed assertion .*slice2_copy .* step [0-9]+)
	$(call RESET_COPIES_INDUCT,fail,$(RESET_COPIES)/late/rtl,$(RESET_COPIES)/induct_late,failed assertion .*slice1_copy .* step [0-9]+)
	$(call RESET_COPIES_EQUIV,pass,rtl,$(RESET_COPIES)/units_good,Equivalence successfully proven,units)
	$(call RESET_COPIES_EQUIV,fail,$(RESET_COPIES)/from_rst_n/rtl,$(RESET_COPIES)/units_from_rst_n,Unproven .* .rst_slice2_gate$$,units)
	$(call RESET_COPIES_EQUIV,fail,$(RESET_COPIES)/late/rtl,$(RESET_COPIES)/units_late,Unproven .* .rst_slice1_gate$$,units)

test-reset-copies-full: reset-copies-gold
	$(call broken_rtl,$(RESET_COPIES)/late,fmc_top.sv,'s/rst_slice1 <= rst_stage1;/rst_slice1 <= rst_stage2;/')
	$(call RESET_COPIES_EQUIV,pass,rtl,$(RESET_COPIES)/design_good,Equivalence successfully proven,design)
	$(call RESET_COPIES_EQUIV,fail,$(RESET_COPIES)/late/rtl,$(RESET_COPIES)/design_late,Unproven .* .u_slice1\.rst_n_gate$$,design)

include tests/end_reason/end_reason.mk
include tests/reset_ready/reset_ready.mk
