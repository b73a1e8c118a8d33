# ==========================================================================
# power.mk : workload power and static drop of both levels
# ==========================================================================
.PHONY: power-report power-activity test-power-report

# Routed levels as a whole sign-off leaves them: NAME/layout/final.v and
# final.odb, NAME/parasitics/TT.spef
POWER              ?= $(BUILD)/power
POWER_TOP          ?= $(BUILD)/signoff/fmc_top
POWER_SLICE        ?= $(BUILD)/signoff/fmc_slice
POWER_TOP_COMMIT   ?= $(shell git rev-parse --short HEAD)
POWER_SLICE_COMMIT ?= $(POWER_TOP_COMMIT)
POWER_CONFIG       ?= signoff/fmc_top.toml
POWER_WINDOW       ?= 20000
POWER_THREADS      := 4
POWER_VOLTS        := 0.7
POWER_SRAM_FLOOR_W := 0.002

POWER_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
POWER_RUNS   := u_top $(POWER_SLICES)
POWER_KIT    := $(FLOW_HOME)/platforms/asap7
POWER_SRAM   := $(POWER_KIT)/lib/NLDM/fakeram_256x128.lib

# $(call power_liberty,corner): every flavour of the cells, then the SRAM
power_liberty = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT, \
                  $(firstword $(sort $(wildcard $(POWER_KIT)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_$(1)_nldm_2[0-2]*.lib*))))) \
                $(POWER_SRAM)

# --------------------------------------------------------------------------
# Workload window of the top testbench on both routed netlists
# --------------------------------------------------------------------------
POWER_BENCH := scripts/power/power_models.sv \
               $(addprefix -v ,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v) \
               $(POWER)/models/flavours.v \
               $(POWER_SLICE)/layout/final.v $(POWER_TOP)/layout/final.v \
               model/fmc_ref_pkg.sv tb/fmc_top_tb.sv scripts/power/power_bench.sv

POWER_SCOPE  := power_bench.tb.dut
POWER_TABLES := $(POWER_SCOPE)=$(POWER)/u_top.activity.tsv \
                $(foreach slice,$(POWER_SLICES),$(POWER_SCOPE).$(slice)=$(POWER)/$(slice).activity.tsv)

$(POWER)/vcd_activity: scripts/power/vcd_activity.cpp
	@mkdir -p $(POWER)
	g++ -O2 -std=c++17 -o $@ $<

$(POWER)/models/flavours.v: scripts/own/cell_flavours.py
	@mkdir -p $(POWER)/models
	python3 scripts/own/cell_flavours.py --models $(KIT_MODELS) --out $@

# The dump goes through a pipe, since the window is about 10 GB of VCD.
# Opening the pipe once more lets the reader end when the simulator never
# opened it.
$(POWER)/bench.log: $(POWER)/vcd_activity $(POWER)/models/flavours.v scripts/power/power_bench.sv \
                    scripts/power/power_models.sv $(POWER_SLICE)/layout/final.v $(POWER_TOP)/layout/final.v
	rm -f $(POWER)/window.vcd $@ && mkfifo $(POWER)/window.vcd
	$(POWER)/vcd_activity $(POWER)/window.vcd $(POWER_TABLES) > $(POWER)/activity.log 2>&1 & reader=$$!; \
	$(call netlist_simulate,$(POWER_BENCH) +power_vcd=$(POWER)/window.vcd +power_window=$(POWER_WINDOW),power_bench) \
	  > $(POWER)/bench.run.log 2>&1; status=$$?; \
	if kill -0 $$reader 2>/dev/null; then exec 3>$(POWER)/window.vcd; exec 3>&-; fi; \
	wait $$reader; read_status=$$?; rm -f $(POWER)/window.vcd; \
	cat $(POWER)/activity.log; grep -E '^(FIGURE|POWER window|BENCH)' $(POWER)/bench.run.log; \
	test $$status -eq 0 -a $$read_status -eq 0 && grep -q '^BENCH PASS' $(POWER)/bench.run.log \
	  && mv $(POWER)/bench.run.log $@

power-activity: $(POWER)/bench.log

# --------------------------------------------------------------------------
# Power and drop of each run
# --------------------------------------------------------------------------
# $(call power_level,script,run,level folder,sdc,corner,out,more VARIABLE=value)
power_level = env LIBERTY="$(strip $(call power_liberty,$(5)))" DATABASE=$(3)/layout/final.odb \
              SPEF=$(3)/parasitics/TT.spef SDC=$(4) ACTIVITY=$(POWER)/$(2).activity.tsv OUT=$(6) \
              RC_FILE=$(POWER_KIT)/setRC.tcl SUPPLY_VOLTS=$(POWER_VOLTS) IR_NETS="VDD VSS" \
              SRAM_FLOOR_W=$(POWER_SRAM_FLOOR_W) $(7) \
              openroad -no_splash -no_init -threads $(POWER_THREADS) -exit $(1) > $(6).log 2>&1 \
              || { tail -20 $(6).log; exit 1; }

$(addprefix $(POWER)/,$(addsuffix .ir.log,$(POWER_SLICES))): $(POWER)/%.ir.log: $(POWER)/bench.log scripts/power/ir.tcl scripts/power/power.tcl
	$(call power_level,scripts/power/ir.tcl,$*,$(POWER_SLICE),constraints/fmc_slice_func.sdc,TT,$(POWER)/$*.ir)

$(POWER)/%.ss.log: $(POWER)/bench.log scripts/power/power.tcl
	$(call power_level,scripts/power/power.tcl,$*,$(if $(filter u_top,$*),$(POWER_TOP),$(POWER_SLICE)),constraints/$(if $(filter u_top,$*),fmc_top,fmc_slice)_func.sdc,SS,$(POWER)/$*.ss)

$(POWER)/blocks.txt: $(addprefix $(POWER)/,$(addsuffix .ir.log,$(POWER_SLICES)))
	python3 scripts/power/power_report.py blocks --work $(POWER) --out $@

$(POWER)/sources.txt: $(POWER_CONFIG)
	python3 scripts/power/power_report.py sources --config $< --out $@

$(POWER)/u_top.ir.log: $(POWER)/bench.log $(POWER)/blocks.txt $(POWER)/sources.txt scripts/power/ir.tcl scripts/power/power.tcl
	$(call power_level,scripts/power/ir.tcl,u_top,$(POWER_TOP),constraints/fmc_top_func.sdc,TT,$(POWER)/u_top.ir, \
	  BLOCK_POWER=$(POWER)/blocks.txt SOURCES=$(POWER)/sources.txt)

POWER_RESULTS := $(addprefix $(POWER)/,$(addsuffix .ir.log,$(POWER_RUNS)) $(addsuffix .ss.log,$(POWER_RUNS)))

# The drop and coverage checks of the summary set its exit status.
power-report: $(POWER_RESULTS)
	python3 scripts/power/power_report.py summary --work $(POWER) --bench-log $(POWER)/bench.log \
	  --sram-liberty $(POWER_SRAM) --top-commit $(POWER_TOP_COMMIT) --slice-commit $(POWER_SLICE_COMMIT) \
	  --out $(POWER)/summary.json | tee $(POWER)/summary.txt; exit $${PIPESTATUS[0]}

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
test-power-report: $(POWER)/vcd_activity $(POWER_RESULTS)
	@mkdir -p $(POWER)/bad
	printf '$$scope module t $$end\n$$var wire 1 ! a $$end\n$$upscope $$end\n$$enddefinitions $$end\n#0\n1"\n' > $(POWER)/bad/code.vcd
	! $(POWER)/vcd_activity $(POWER)/bad/code.vcd t=$(POWER)/bad/code.tsv > $(POWER)/bad/code.log 2>&1
	grep -q '^FAIL vcd_activity: unparsed line' $(POWER)/bad/code.log
	printf 'FIGURE desc_per_kcycle 1000\nBENCH FAIL workload: 1 errors\n' > $(POWER)/bad/bench.log
	! python3 scripts/power/power_report.py summary --work $(POWER)/bad --bench-log $(POWER)/bad/bench.log \
	  --sram-liberty $(POWER_SRAM) --out $(POWER)/bad/summary.json > $(POWER)/bad/summary.log 2>&1
	grep -q '^FAIL power report: the workload run' $(POWER)/bad/summary.log
	rm -rf $(POWER)/bad/drop && mkdir -p $(POWER)/bad/drop
	cp $(POWER)/*.rpt $(POWER)/*.ir.log $(POWER)/*.activity.tsv $(POWER)/bench.log $(POWER)/bad/drop/
	sed -i '0,/Percentage drop  : .*/s//Percentage drop  : 2.90 %/' $(POWER)/bad/drop/u_top.ir.log
	! python3 scripts/power/power_report.py summary --work $(POWER)/bad/drop --bench-log $(POWER)/bad/drop/bench.log \
	  --sram-liberty $(POWER_SRAM) --out $(POWER)/bad/drop/summary.json > $(POWER)/bad/drop/summary.log 2>&1
	grep -q '^MISS VDD summed' $(POWER)/bad/drop/summary.log
	@echo "PASS test-power-report"
