# ==========================================================================
# sram_clock.mk : clock edges at the SRAM macros
# ==========================================================================
SRAM_CLOCK        := $(TESTS_WORK)/sram_clock
SRAM_CLOCK_TB     := model/fmc_ref_pkg.sv tb/fmc_top_tb.sv tests/sram_clock/fmc_sram_clock_monitor.sv \
                     tests/sram_clock/fmc_sram_clock_tb.sv
TOP_BENCH_FILES    = $(call json,design.json,d["bench"]["files"])
SLICE_BENCH_FILES  = $(call json,designs/fmc_slice.json,d["bench"]["files"])

# $(call sram_clock_copy,name,line that the patch must leave)
# A copy of the RTL patched by tests/sram_clock/name.sed. A script with
# several patterns could apply in part, so the copy is also searched for
# one line that only the full patch gives.
define sram_clock_copy
	$(call broken_rtl,$(SRAM_CLOCK)/$(1),fmc_sram_256x128.sv,"$$(cat tests/sram_clock/$(1).sed)")
	grep -q -F -e $(2) $(SRAM_CLOCK)/$(1)/rtl/fmc_sram_256x128.sv \
	  || { echo "$(SRAM_CLOCK)/$(1): patch did not apply in full"; exit 1; }
endef

# --------------------------------------------------------------------------
# Edges counted at the 34 macros
# --------------------------------------------------------------------------
# Each broken copy trips one kind of check: an edge with ce_in low
# (gate_high), a missed edge (gate_late), an edge while clk is low
# (gate_inverted), two edges in one cycle (gate_doubled) and an edge while
# the reset holds the enable registers (enable_reset_high, the survivor
# 95 of the top's control mutants).
SRAM_CLOCK_RUN    = tests/expect.sh $(1) $(SRAM_CLOCK)/$(2)_$(3).log "TEST PASS" \
                    $(call simulate,$(SRAM_CLOCK)/$(2).f,fmc_sram_clock_tb,1) +test=$(3)
SRAM_CLOCK_CAUGHT = grep -q '^ERROR cycle [0-9]*: .* $(2)$$' $(SRAM_CLOCK)/$(1)_workload.log \
                    || { echo "$(SRAM_CLOCK)/$(1): no error of the kind '$(2)'"; exit 1; }

.PHONY: test-sram-clock test-sram-clock-late
test-sram-clock:
	$(call sram_clock_copy,gate_high,'.enable      (1'"'"'b1)')
	$(call sram_clock_copy,gate_late,'.enable      (enable_late)')
	$(call sram_clock_copy,gate_inverted,'.clk         (~clk)')
	$(call sram_clock_copy,gate_doubled,'.clk         (clk_doubled)')
	$(call file_list,$(SRAM_CLOCK)/good.f,$(TOP_RTL) $(SRAM_CLOCK_TB))
	$(call file_list,$(SRAM_CLOCK)/gate_high.f,$(addprefix $(SRAM_CLOCK)/gate_high/,$(TOP_RTL)) $(SRAM_CLOCK_TB))
	$(call file_list,$(SRAM_CLOCK)/gate_late.f,$(addprefix $(SRAM_CLOCK)/gate_late/,$(TOP_RTL)) $(SRAM_CLOCK_TB))
	$(call file_list,$(SRAM_CLOCK)/gate_inverted.f,$(addprefix $(SRAM_CLOCK)/gate_inverted/,$(TOP_RTL)) $(SRAM_CLOCK_TB))
	$(call file_list,$(SRAM_CLOCK)/gate_doubled.f,$(addprefix $(SRAM_CLOCK)/gate_doubled/,$(TOP_RTL)) $(SRAM_CLOCK_TB))
	$(call SRAM_CLOCK_RUN,pass,good,workload)
	grep -q '^BENCH PASS' $(SRAM_CLOCK)/good_workload.log
	$(call SRAM_CLOCK_RUN,pass,good,reset)
	grep -q '^BENCH PASS' $(SRAM_CLOCK)/good_reset.log
	$(call SRAM_CLOCK_RUN,fail,gate_high,workload)
	$(call SRAM_CLOCK_CAUGHT,gate_high,clock edge with ce_in low)
	$(call SRAM_CLOCK_RUN,fail,gate_late,workload)
	$(call SRAM_CLOCK_CAUGHT,gate_late,no clock edge in a cycle with ce_in high)
	$(call SRAM_CLOCK_RUN,fail,gate_inverted,workload)
	$(call SRAM_CLOCK_CAUGHT,gate_inverted,clock edge while the root clock is low)
	$(call SRAM_CLOCK_RUN,fail,gate_doubled,workload)
	$(call SRAM_CLOCK_CAUGHT,gate_doubled,[0-9]* clock edges in one cycle)
	$(call broken_rtl,$(SRAM_CLOCK)/enable_reset_high,fmc_slice_way.sv,"$$(cat tests/sram_clock/enable_reset_high.sed)")
	$(call file_list,$(SRAM_CLOCK)/enable_reset_high.f,$(addprefix $(SRAM_CLOCK)/enable_reset_high/,$(TOP_RTL)) $(SRAM_CLOCK_TB))
	$(call SRAM_CLOCK_RUN,fail,enable_reset_high,workload)
	$(call SRAM_CLOCK_CAUGHT,enable_reset_high,clock edge during reset)

# --------------------------------------------------------------------------
# Sign-off benches on a gate enable one cycle late
# --------------------------------------------------------------------------
SRAM_CLOCK_TOP_RUN   = tests/expect.sh $(1) $(SRAM_CLOCK)/top_$(2).log "BENCH PASS" \
                       $(call simulate,$(SRAM_CLOCK)/top_$(2).f,fmc_top_tb,1) +test=workload
SRAM_CLOCK_SLICE_RUN = tests/expect.sh $(1) $(SRAM_CLOCK)/slice_$(2).log "BENCH PASS" \
                       $(call simulate,$(SRAM_CLOCK)/slice_$(2).f,fmc_slice_tb,1) \
                       +test=random +seed=1 +verilator+rand+reset+2

test-sram-clock-late:
	$(call sram_clock_copy,gate_late,'.enable      (enable_late)')
	$(call file_list,$(SRAM_CLOCK)/slice_good.f,$(SLICE_RTL) $(SLICE_BENCH_FILES))
	$(call file_list,$(SRAM_CLOCK)/slice_late.f,$(addprefix $(SRAM_CLOCK)/gate_late/,$(SLICE_RTL)) $(SLICE_BENCH_FILES))
	$(call file_list,$(SRAM_CLOCK)/top_good.f,$(TOP_RTL) $(TOP_BENCH_FILES))
	$(call file_list,$(SRAM_CLOCK)/top_late.f,$(addprefix $(SRAM_CLOCK)/gate_late/,$(TOP_RTL)) $(TOP_BENCH_FILES))
	$(call SRAM_CLOCK_SLICE_RUN,pass,good)
	$(call SRAM_CLOCK_SLICE_RUN,fail,late)
	$(call SRAM_CLOCK_TOP_RUN,pass,good)
	$(call SRAM_CLOCK_TOP_RUN,fail,late)

# --------------------------------------------------------------------------
# Read data only in the cycle after an access
# --------------------------------------------------------------------------
# With gated macro clocks rd_out holds its last word, where a free-running
# clock left it unknown, so a reader that samples it late would read a
# plausible word. These runs use a wrapper whose read data is unknown in
# every other cycle. The copy reader_late, whose export queue takes its read
# data a cycle late, must fail; it fails without the unknowns too.
SRAM_UNKNOWN_WRAPPER := tests/sram_clock/fmc_sram_256x128_unknown.sv
sram_unknown_rtl      = $(subst rtl/fmc_sram_256x128.sv,$(SRAM_UNKNOWN_WRAPPER),$(1))
SRAM_WINDOW_TOP_RUN   = tests/expect.sh $(1) $(SRAM_CLOCK)/window_$(2)_$(3).log "BENCH PASS" \
                        $(call simulate,$(SRAM_CLOCK)/window_$(2).f,fmc_top_tb,1) +test=$(3)
SRAM_WINDOW_SLICE_RUN = tests/expect.sh pass $(SRAM_CLOCK)/window_slice_$(1).log "BENCH PASS" \
                        $(call simulate,$(SRAM_CLOCK)/window_slice.f,fmc_slice_tb,1) +test=$(1) $(2) \
                        +verilator+rand+reset+2

.PHONY: test-sram-read-window
test-sram-read-window:
	$(call file_list,$(SRAM_CLOCK)/window_top.f,$(call sram_unknown_rtl,$(TOP_RTL)) $(TOP_BENCH_FILES))
	$(call file_list,$(SRAM_CLOCK)/window_slice.f,$(call sram_unknown_rtl,$(SLICE_RTL)) $(SLICE_BENCH_FILES))
	$(call broken_rtl,$(SRAM_CLOCK)/reader_late,fmc_export.sv,"$$(cat tests/sram_clock/reader_late.sed)")
	grep -q -F -e 'read_pending <= read_late;' $(SRAM_CLOCK)/reader_late/rtl/fmc_export.sv \
	  || { echo "$(SRAM_CLOCK)/reader_late: patch did not apply in full"; exit 1; }
	$(call file_list,$(SRAM_CLOCK)/window_late.f,$(call sram_unknown_rtl,$(addprefix $(SRAM_CLOCK)/reader_late/,$(TOP_RTL))) $(TOP_BENCH_FILES))
	sed -i 's#$(SRAM_CLOCK)/reader_late/$(SRAM_UNKNOWN_WRAPPER)#$(SRAM_UNKNOWN_WRAPPER)#' $(SRAM_CLOCK)/window_late.f
	grep -q -x -F -e '$(SRAM_UNKNOWN_WRAPPER)' $(SRAM_CLOCK)/window_late.f
	$(call SRAM_WINDOW_TOP_RUN,pass,top,workload)
	$(call SRAM_WINDOW_TOP_RUN,pass,top,commands)
	$(call SRAM_WINDOW_TOP_RUN,pass,top,flush_traffic)
	$(call SRAM_WINDOW_TOP_RUN,pass,top,reset)
	$(call SRAM_WINDOW_TOP_RUN,pass,top,protocol)
	$(call SRAM_WINDOW_SLICE_RUN,random,+seed=1)
	$(call SRAM_WINDOW_SLICE_RUN,back_to_back)
	$(call SRAM_WINDOW_SLICE_RUN,evict)
	$(call SRAM_WINDOW_SLICE_RUN,flush)
	$(call SRAM_WINDOW_SLICE_RUN,hazard)
	$(call SRAM_WINDOW_TOP_RUN,fail,late,workload)
