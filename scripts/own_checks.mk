# ==========================================================================
# own_checks.mk : checks of the project beside sign-off
# ==========================================================================
include tools/own.mk
include scripts/spares.mk
include scripts/xtalk.mk

OWN        := $(BUILD)/own
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Final views of both levels, as sign-off writes them after a whole run:
# NAME/layout/final.v and NAME/parasitics/CORNER.spef under OWN_VIEWS.
# make own-placed-views writes the same from the placed databases.
OWN_VIEWS  ?= $(BUILD)/signoff
OWN_CLOCKS ?= propagated

# The kit's RVT models in place, the other flavours over them, and the
# project's SRAM and clock gate models ahead of the kit's
CELL_LIBRARY = $(addprefix -v ,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v) \
               $(OWN)/models/flavours.v

.PHONY: own-placed-views flat-timing rebudget scan-sim xcheck targets-check cell-list own-checks own-models
.PHONY: test-flat-timing test-scan-sim test-xcheck test-targets-check test-cell-list test-own-checks

own-checks: flat-timing scan-sim xcheck targets-check cell-list sram-clock spare-report xtalk-report

own-models:
	@mkdir -p $(OWN)/models
	python3 scripts/own/cell_flavours.py --models $(KIT_MODELS) --out $(OWN)/models/flavours.v

# --------------------------------------------------------------------------
# Views of the placed levels
# --------------------------------------------------------------------------
own-placed-views: THREADS := 4
own-placed-views:
	@mkdir -p $(OWN)/placed
	$(call router_script,scripts/own/placed_views.tcl,$(OWN)/placed/fmc_slice.log, \
	  DATABASE=$(BUILD)/fmc_slice/results/3_place.odb OUT=$(OWN)/placed/fmc_slice EXTRA_LIBERTY=)
	$(call router_script,scripts/own/placed_views.tcl,$(OWN)/placed/fmc_top.log, \
	  DATABASE=$(BUILD)/fmc_top/results/3_place.odb OUT=$(OWN)/placed/fmc_top EXTRA_LIBERTY=)

# --------------------------------------------------------------------------
# Flat timing and the rebudget
# --------------------------------------------------------------------------
flat-timing:
	bash scripts/own/flat_timing.sh $(OWN_VIEWS) $(OWN_CLOCKS) $(OWN)/flat

rebudget:
	python3 scripts/own/rebudget.py --results $(OWN)/flat --sdc constraints/fmc_slice_func.sdc

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------
SCAN_SLICE_NETLIST ?= $(OWN_VIEWS)/fmc_slice/layout/final.v
SCAN_TOP_NETLIST   ?= $(OWN_VIEWS)/fmc_top/layout/final.v
SCAN_LEVELS        ?= fmc_slice fmc_top

# $(call scan_run,work folder,slice netlist,top netlist,levels), one command
scan_run = mkdir -p $(1) && \
  python3 scripts/own/scan_chains.py --netlist fmc_slice=$(2) $(if $(3),--netlist fmc_top=$(3)) \
    --order $(subst $(space),$(comma),$(strip $(4))) --out $(1)/chains.json && \
  for level in $(4); do \
    python3 scripts/own/scan_tb.py --chains $(1)/chains.json --top $$level --out $(1)/scan_tb_$$level.sv || exit 1; \
    scripts/own/run_check.sh scan-sim $(1)/$$level.log "^PASS scan-sim" 600 \
      $(call netlist_simulate,tests/models/fmc_cell_models.sv $(CELL_LIBRARY) $(2) $(3) $(1)/scan_tb_$$level.sv,scan_tb) \
      || exit 1; \
  done

scan-sim: own-models
	$(call scan_run,$(OWN)/scan,$(SCAN_SLICE_NETLIST),$(SCAN_TOP_NETLIST),$(SCAN_LEVELS))

# --------------------------------------------------------------------------
# Unknown control outputs after reset
# --------------------------------------------------------------------------
XCHECK_SLICE_NETLIST ?= $(BUILD)/fmc_slice/synth/fmc_slice.v
XCHECK_TOP_NETLIST   ?= $(BUILD)/fmc_top/synth/fmc_top.v
XCHECK_RTL            = $(call json,design.json,d["files"])

# $(call xcheck_run,name,log,sources)
xcheck_run = scripts/own/run_check.sh $(1) $(2) "^PASS xcheck" 600 \
             $(call netlist_simulate,tests/models/fmc_cell_models.sv $(3) scripts/own/xcheck_tb.sv,xcheck_tb)

xcheck: own-models
	@mkdir -p $(OWN)/xcheck
	scripts/own/run_check.sh xcheck $(OWN)/xcheck/rtl.log "^PASS xcheck" 600 \
	  $(call rtl_simulate,tests/models/fmc_cell_models.sv $(XCHECK_RTL) scripts/own/xcheck_tb.sv,xcheck_tb)
	$(call xcheck_run,xcheck,$(OWN)/xcheck/netlist.log,$(CELL_LIBRARY) $(XCHECK_SLICE_NETLIST) $(XCHECK_TOP_NETLIST))

# --------------------------------------------------------------------------
# Targets that sign-off does not judge
# --------------------------------------------------------------------------
TARGETS_STAGE     ?= route
TARGETS_SLICE_DEF ?= $(BUILD)/fmc_slice/results/final.def
TARGETS_TOP_DEF   ?= $(BUILD)/fmc_top/results/final.def
TARGETS_SLICE_LEF ?= $(BUILD)/fmc_slice/abstract/fmc_slice.lef
TARGETS_REPORTS   ?= $(BUILD)/signoff
TARGETS_FLAT      ?= $(OWN)/flat

# $(call floorplan_log,level,def,log,slice LEF)
floorplan_log = LEVEL=$(1) STAGE=$(TARGETS_STAGE) DEF=$(2) SLICE_LEF=$(4) \
                timeout 600 openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1 || true

# $(call targets_run,work folder,slice DEF,top DEF,slice LEF,flat results,reports), one command
targets_run = mkdir -p $(1) && \
  { $(call floorplan_log,slice,$(2),$(1)/slice_floorplan.log,$(4)); } && \
  { $(call floorplan_log,top,$(3),$(1)/top_floorplan.log,$(4)); } && \
  python3 scripts/own/targets_check.py --top-def $(3) --slice-lef $(4) --flat $(5) \
    --top-report $(6)/fmc_top/report.json --slice-report $(6)/fmc_slice/report.json \
    --floorplan slice=$(1)/slice_floorplan.log:utilization,slvt_share,pin_side,macro_orientation \
    --floorplan top=$(1)/top_floorplan.log:slvt_share,macro_orientation

targets-check:
	$(call targets_run,$(OWN)/targets,$(TARGETS_SLICE_DEF),$(TARGETS_TOP_DEF),$(TARGETS_SLICE_LEF),$(TARGETS_FLAT),$(TARGETS_REPORTS))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
OWN_TESTS := $(OWN)/tests

# Flat timing with a missing SPEF, then with one that covers a single net
# of the slice, on the placed views, then results with a port over its
# maximum budget, one below its minimum and one without a row, and outside
# arrivals with an input, an output and a scan output below their minimum
test-flat-timing: own-placed-views
	@mkdir -p $(OWN_TESTS)
	! bash scripts/own/flat_timing.sh $(OWN_TESTS)/no_views ideal $(OWN_TESTS)/flat_missing > $(OWN_TESTS)/flat_missing.log 2>&1
	grep '^FAIL flat-timing: .*fmc_top/layout/final.v is missing' $(OWN_TESTS)/flat_missing.log
	rm -rf $(OWN_TESTS)/partial_views && mkdir -p $(OWN_TESTS)/partial_views/fmc_slice/parasitics
	ln -s $(abspath $(OWN)/placed/fmc_top) $(OWN_TESTS)/partial_views/fmc_top
	ln -s $(abspath $(OWN)/placed/fmc_slice/layout) $(OWN_TESTS)/partial_views/fmc_slice/layout
	for corner in SS TT FF; do cp tests/cases/flat_partial.spef $(OWN_TESTS)/partial_views/fmc_slice/parasitics/$$corner.spef; done
	! bash scripts/own/flat_timing.sh $(OWN_TESTS)/partial_views ideal $(OWN_TESTS)/flat_partial > $(OWN_TESTS)/flat_partial.log 2>&1
	grep '^FAIL flat-timing: loaded nets without parasitics' $(OWN_TESTS)/flat_partial.log
	rm -rf $(OWN_TESTS)/flat_budget && python3 tests/cases/flat_budget.py $(OWN_TESTS)/flat_budget
	! python3 scripts/own/flat_report.py --results $(OWN_TESTS)/flat_budget --sdc constraints/fmc_slice_func.sdc \
	  --clocks ideal --views none --table $(OWN_TESTS)/flat_budget/ports.txt > $(OWN_TESTS)/flat_budget.log 2>&1
	grep '^FAIL flat-timing: 1 slice ports over their maximum budgets' $(OWN_TESTS)/flat_budget.log
	grep 'u_slice2/upd_key\[3\] func max by 20.0' $(OWN_TESTS)/flat_budget.log
	rm -rf $(OWN_TESTS)/flat_minimum && python3 tests/cases/flat_minimum.py $(OWN_TESTS)/flat_minimum
	! python3 scripts/own/flat_report.py --results $(OWN_TESTS)/flat_minimum --sdc constraints/fmc_slice_func.sdc \
	  --clocks ideal --views none --table $(OWN_TESTS)/flat_minimum/ports.txt > $(OWN_TESTS)/flat_minimum.log 2>&1
	grep '^FAIL flat-timing: 1 slice ports below their minimum budgets' $(OWN_TESTS)/flat_minimum.log
	grep 'u_slice1/now\[1\] func FF min by 12.0' $(OWN_TESTS)/flat_minimum.log
	rm -rf $(OWN_TESTS)/flat_row && mkdir -p $(OWN_TESTS)/flat_row
	grep -v '	TT	u_slice2	' $(OWN_TESTS)/flat_minimum/results.tsv > $(OWN_TESTS)/flat_row/results.tsv
	! python3 scripts/own/flat_report.py --results $(OWN_TESTS)/flat_row --sdc constraints/fmc_slice_func.sdc \
	  --clocks ideal --views none --table $(OWN_TESTS)/flat_row/ports.txt > $(OWN_TESTS)/flat_row.log 2>&1
	grep '^FAIL flat-timing: no result for func TT u_slice2' $(OWN_TESTS)/flat_row.log
	rm -rf $(OWN_TESTS)/flat_early && python3 tests/cases/flat_early.py $(OWN_TESTS)/flat_early
	! python3 scripts/own/flat_report.py --results $(OWN_TESTS)/flat_early --sdc constraints/fmc_slice_func.sdc \
	  --clocks ideal --views none --table $(OWN_TESTS)/flat_early/ports.txt > $(OWN_TESTS)/flat_early.log 2>&1
	grep '^FAIL flat-timing: 3 slice ports below their minimum budgets' $(OWN_TESTS)/flat_early.log
	grep 'u_slice0/upd_key\[3\] func FF min by 15.0 (outside 30.0)' $(OWN_TESTS)/flat_early.log
	grep 'u_slice3/stat_hit func SS min by 15.0 (outside 50.0)' $(OWN_TESTS)/flat_early.log
	grep 'u_slice1/scan_out\[0\] shift FF min by 10.0 (outside 5.0)' $(OWN_TESTS)/flat_early.log

# A slice whose second chain has a flop off the scan enable
test-scan-sim: own-models
	@mkdir -p $(OWN_TESTS)
	! ( $(call scan_run,$(OWN_TESTS)/scan,tests/cases/scan_se_tied.v,,fmc_slice) ) > $(OWN_TESTS)/scan.log 2>&1
	grep '^fmc_slice chain 0: 3 flops, 300 bits compared, 0 mismatches' $(OWN_TESTS)/scan/fmc_slice.log
	grep '^FAIL scan-sim: fmc_slice chain 1' $(OWN_TESTS)/scan/fmc_slice.log

# The RTL with the slice hit pulse out of reset
test-xcheck:
	rm -rf $(OWN_TESTS)/xcheck && mkdir -p $(OWN_TESTS)/xcheck/rtl && cp rtl/*.sv $(OWN_TESTS)/xcheck/rtl/
	sed -i -f tests/cases/xcheck_stat_hit_unreset.sed $(OWN_TESTS)/xcheck/rtl/fmc_slice_update.sv
	! cmp -s rtl/fmc_slice_update.sv $(OWN_TESTS)/xcheck/rtl/fmc_slice_update.sv
	! scripts/own/run_check.sh xcheck $(OWN_TESTS)/xcheck/rtl.log "^PASS xcheck" 600 \
	  $(call rtl_simulate,tests/models/fmc_cell_models.sv $(addprefix $(OWN_TESTS)/xcheck/,$(XCHECK_RTL)) scripts/own/xcheck_tb.sv,xcheck_tb)
	grep 'stat_\* first unknown' $(OWN_TESTS)/xcheck/rtl.log

# A top with a 12 um channel and an export pin on the west edge, a rotated
# slice SRAM, port registers 57 ps off their mean and 3.1% of summed drop
test-targets-check:
	@mkdir -p $(OWN_TESTS)
	! ( $(call targets_run,$(OWN_TESTS)/targets,tests/cases/rotated_sram.def,tests/cases/targets/top.def,tests/cases/targets/fmc_slice.lef,tests/cases/targets/flat,tests/cases/targets/signoff) ) > $(OWN_TESTS)/targets.log 2>&1
	grep '^FAIL channel_width: u_slice0|u_slice1 11.988 um' $(OWN_TESTS)/targets.log
	grep '^FAIL top_pin_sides: .*exp_data\[0\] not east' $(OWN_TESTS)/targets.log
	grep '^FAIL port_register_skew' $(OWN_TESTS)/targets.log
	grep '^FAIL ir_drop_sum: top 2.600% + slice 0.500% = 3.100%' $(OWN_TESTS)/targets.log
	grep '^FAIL slice_macro_orientation' $(OWN_TESTS)/targets.log
	grep '^FAIL top_slvt_share: 100.0% SLVT of 0 cells' $(OWN_TESTS)/targets.log

test-own-checks: test-flat-timing test-scan-sim test-xcheck test-targets-check test-hold-classes test-cell-list test-sram-clock-check test-spare-report test-xtalk-report

# --------------------------------------------------------------------------
# Hold buffer classes
# --------------------------------------------------------------------------
.PHONY: hold-classes test-hold-classes

HOLD_VIEWS      ?= $(BUILD)/signoff
HOLD_SLICE_LIBS ?= $(BUILD)/fmc_slice/abstract
HOLD_OUT        ?= $(OWN)/hold
HOLD_LEVELS     ?= fmc_top fmc_slice
HOLD_CORNERS    ?= FF SS
# HOLD_SLACK_MARGIN of both layouts
HOLD_MARGIN     ?= 10

# $(call hold_run,views,work folder,levels,corners,mode[,SDC folder]), one command:
# every session at once on one thread each, then the table
hold_run = mkdir -p $(2) && rm -f $(2)/*.tsv $(2)/*.log && pids= && \
  for level in $(3); do for corner in $(4); do \
    env LEVEL=$$level CORNER=$$corner SIGNOFF_CORNER=$$corner VIEWS=$(1) SDC=$(or $(6),constraints)/$${level}_$(5).sdc \
      SLICE_LIBS=$(HOLD_SLICE_LIBS) RESULT=$(2)/$${level}_$$corner.tsv \
      timeout 1200 sta -no_init -no_splash -threads 1 -exit scripts/own/hold_classes.tcl > $(2)/$${level}_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
  done; done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  grep -h '^FAIL' $(2)/*.log; \
  if [ $$status -ne 0 ]; then echo "FAIL hold-classes: a session failed or timed out, logs in $(2)"; exit 1; fi; \
  python3 scripts/own/hold_classes.py --results $(2) --levels $(subst $(space),$(comma),$(strip $(3))) \
    --corners $(subst $(space),$(comma),$(strip $(4))) --margin $(HOLD_MARGIN) \
    --table $(2)/classes.txt --tsv $(2)/classes.tsv --sram-tsv $(2)/srams.tsv

hold-classes:
	$(call hold_run,$(HOLD_VIEWS),$(HOLD_OUT),$(HOLD_LEVELS),$(HOLD_CORNERS),func)

# The slice at FF with a missing netlist, a SPEF of one net, no hold
# buffers and the shift constraints with scan_en held high, under which
# many buffers of the functional paths have no hold path; then results
# with a buffer missing at SS
HOLD_TESTS := $(OWN_TESTS)/hold

test-hold-classes:
	rm -rf $(HOLD_TESTS) && mkdir -p $(HOLD_TESTS)
	! ( $(call hold_run,$(HOLD_TESTS)/no_views,$(HOLD_TESTS)/missing,fmc_slice,FF,func) ) > $(HOLD_TESTS)/missing.log 2>&1
	grep '^FAIL hold-classes: .*/no_views/fmc_slice/layout/final.v is missing' $(HOLD_TESTS)/missing.log
	mkdir -p $(HOLD_TESTS)/partial_views/fmc_slice/parasitics
	ln -s $(abspath $(HOLD_VIEWS)/fmc_slice/layout) $(HOLD_TESTS)/partial_views/fmc_slice/layout
	cp tests/cases/hold_partial.spef $(HOLD_TESTS)/partial_views/fmc_slice/parasitics/FF.spef
	! ( $(call hold_run,$(HOLD_TESTS)/partial_views,$(HOLD_TESTS)/partial,fmc_slice,FF,func) ) > $(HOLD_TESTS)/partial.log 2>&1
	grep '^FAIL hold-classes: fmc_slice FF: loaded nets without parasitics' $(HOLD_TESTS)/partial.log
	mkdir -p $(HOLD_TESTS)/renamed_views/fmc_slice/layout $(HOLD_TESTS)/renamed_views/fmc_slice/parasitics
	sed 's/\bhold\([0-9]\)/spare\1/g' $(HOLD_VIEWS)/fmc_slice/layout/final.v > $(HOLD_TESTS)/renamed_views/fmc_slice/layout/final.v
	sed 's/\bhold\([0-9]\)/spare\1/g' $(HOLD_VIEWS)/fmc_slice/parasitics/FF.spef > $(HOLD_TESTS)/renamed_views/fmc_slice/parasitics/FF.spef
	! grep -q ' hold[0-9]' $(HOLD_TESTS)/renamed_views/fmc_slice/layout/final.v
	! ( $(call hold_run,$(HOLD_TESTS)/renamed_views,$(HOLD_TESTS)/renamed,fmc_slice,FF,func) ) > $(HOLD_TESTS)/renamed.log 2>&1
	grep '^FAIL hold-classes: fmc_slice: no hold buffers among [1-9][0-9]* cells' $(HOLD_TESTS)/renamed.log
	! ( $(call hold_run,$(HOLD_VIEWS),$(HOLD_TESTS)/shift,fmc_slice,FF,scan_held,tests/cases) ) > $(HOLD_TESTS)/shift.log 2>&1
	grep '^FAIL hold-classes: fmc_slice FF: [0-9]* of [0-9]* hold buffers have no hold path in the mode' $(HOLD_TESTS)/shift.log
	python3 tests/cases/hold_unmatched.py $(HOLD_TESTS)/unmatched
	! python3 scripts/own/hold_classes.py --results $(HOLD_TESTS)/unmatched --levels fmc_slice --corners FF,SS \
	  --margin $(HOLD_MARGIN) --table $(HOLD_TESTS)/unmatched/classes.txt --tsv $(HOLD_TESTS)/unmatched/classes.tsv \
	  --sram-tsv $(HOLD_TESTS)/unmatched/srams.tsv > $(HOLD_TESTS)/unmatched.log 2>&1
	grep '^FAIL hold-classes: fmc_slice: 1 hold buffers not timed at both FF and SS, as hold3' $(HOLD_TESTS)/unmatched.log

# --------------------------------------------------------------------------
# Listed cells in the final netlists
# --------------------------------------------------------------------------
CELL_LIST        ?= flow/dont_use.txt
CELL_LEF_DIR     ?= $(FLOW_HOME)/platforms/asap7/lef
CELL_SLICE_DEF   ?= $(BUILD)/fmc_slice/results/final.def
CELL_SLICE_SYNTH ?= $(BUILD)/fmc_slice/synth/fmc_slice.v
CELL_TOP_DEF     ?= $(BUILD)/fmc_top/results/final.def
CELL_TOP_SYNTH   ?= $(BUILD)/fmc_top/synth/fmc_top.v

# $(call cell_list_run,list,LEF folder,levels as NAME=DEF$(comma)NETLIST)
cell_list_run = python3 scripts/own/cell_list.py --list $(1) --lef-dir $(2) $(addprefix --level ,$(3))

cell-list:
	$(call cell_list_run,$(CELL_LIST),$(CELL_LEF_DIR), \
	  fmc_slice=$(CELL_SLICE_DEF)$(comma)$(CELL_SLICE_SYNTH) fmc_top=$(CELL_TOP_DEF)$(comma)$(CELL_TOP_SYNTH))

# $(call cell_def,file,masters) and $(call cell_netlist,file,masters):
# a small DEF and synthesis netlist holding one instance of each master
cell_def = { printf 'VERSION 5.8 ;\nDESIGN cell_case ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS %d ;\n' $(words $(2)); \
  index=0; for master in $(2); do printf '    - u%d %s + PLACED ( 0 0 ) N ;\n' $$index $$master; index=$$((index + 1)); done; \
  printf 'END COMPONENTS\nEND DESIGN\n'; } > $(1)
cell_netlist = { printf 'module cell_case (clk);\n  input clk;\n'; \
  index=0; for master in $(2); do printf '  %s u%d (.CLK(clk));\n' $$master $$index; index=$$((index + 1)); done; \
  printf 'endmodule\n'; } > $(1)

CELL_TESTS  := $(OWN)/cell_list_test
CELL_SYNTH  := DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R fakeram_256x128
CELL_PLACED := SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_L ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
               fakeram_256x128 FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R DECAPx1_ASAP7_75t_R fmc_slice

# $(call cell_case,name,list,LEF folder,DEF,netlist), one command that
# must fail with the check's log in CELL_TESTS/name.log
cell_case = ! $(call cell_list_run,$(2),$(3),case=$(4)$(comma)$(5)) > $(CELL_TESTS)/$(1).log 2>&1

# Good cells with fill, tap and decap (FILLERxp5 matches *xp*), then one
# listed cell too many of each kind, a missing DEF, an unparsed list line,
# empty COMPONENTS, a netlist without cells and a LEF folder without cells
test-cell-list:
	rm -rf $(CELL_TESTS) && mkdir -p $(CELL_TESTS)/no_lef
	$(call cell_netlist,$(CELL_TESTS)/synth.v,$(CELL_SYNTH))
	$(call cell_def,$(CELL_TESTS)/good.def,$(CELL_PLACED))
	$(call cell_list_run,$(CELL_LIST),$(CELL_LEF_DIR),case=$(CELL_TESTS)/good.def$(comma)$(CELL_TESTS)/synth.v) > $(CELL_TESTS)/good.log 2>&1
	grep '^PASS cell-list: case: 6 patterns, 7 logic cells' $(CELL_TESTS)/good.log
	! grep '^FAIL' $(CELL_TESTS)/good.log
	$(call cell_def,$(CELL_TESTS)/buffer.def,$(CELL_PLACED) HB1xp67_ASAP7_75t_R)
	$(call cell_case,buffer,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/buffer.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: case: \*xp\*_ASAP7\* (never) placed: 1 HB1xp67_ASAP7_75t_R$$' $(CELL_TESTS)/buffer.log
	$(call cell_def,$(CELL_TESTS)/gate.def,$(CELL_PLACED) ICGx1_ASAP7_75t_R)
	$(call cell_case,gate,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/gate.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: case: ICG\* (rtl) differs from synthesis: ICGx1_ASAP7_75t_R 1 -> 2' $(CELL_TESTS)/gate.log
	$(call cell_def,$(CELL_TESTS)/scan.def,$(CELL_PLACED) SDFHx1_ASAP7_75t_SL)
	$(call cell_case,scan,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/scan.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: case: SDF\* (swap) 3 placed for 2 registers' $(CELL_TESTS)/scan.log
	$(call cell_case,missing,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/none.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: case: .*/none.def is missing' $(CELL_TESTS)/missing.log
	{ cat $(CELL_LIST); echo 'BUFx24_ASAP7* rarely'; } > $(CELL_TESTS)/list.txt
	$(call cell_case,list,$(CELL_TESTS)/list.txt,$(CELL_LEF_DIR),$(CELL_TESTS)/good.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: .*/list.txt line [0-9]* not understood: BUFx24_ASAP7\* rarely' $(CELL_TESTS)/list.log
	$(call cell_def,$(CELL_TESTS)/empty.def,)
	$(call cell_case,empty,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/empty.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: case: .*/empty.def: COMPONENTS section is empty' $(CELL_TESTS)/empty.log
	$(call cell_netlist,$(CELL_TESTS)/no_cells.v,)
	$(call cell_case,no_cells,$(CELL_LIST),$(CELL_LEF_DIR),$(CELL_TESTS)/good.def,$(CELL_TESTS)/no_cells.v)
	grep '^FAIL cell-list: case: no logic cells in the synthesis netlist' $(CELL_TESTS)/no_cells.log
	printf 'VERSION 5.8 ;\nEND LIBRARY\n' > $(CELL_TESTS)/no_lef/cells.lef
	$(call cell_case,no_lef,$(CELL_LIST),$(CELL_TESTS)/no_lef,$(CELL_TESTS)/good.def,$(CELL_TESTS)/synth.v)
	grep '^FAIL cell-list: .*/no_lef/cells.lef holds no MACRO' $(CELL_TESTS)/no_lef.log

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------
# Each SRAM's gate beside its pin, its clock arrival against the registers'
# mean, and the slack of its read, inputs and gate enable, at SS and FF on
# both levels as their sign-off runs leave them.
SRAM_CLOCK_VIEWS ?= $(BUILD)/signoff
SRAM_GATE_UM     ?= 10

# $(call sram_clock_run,level,corner,views,log,more VARIABLE=value)
sram_clock_run = env DATABASE=$(3)/$(1)/layout/final.odb SPEF=$(3)/$(1)/parasitics/$(2).spef \
  SDC=constraints/$(1)_func.sdc CORNER=$(2) GATED=1 GATE_DISTANCE_UM=$(SRAM_GATE_UM) \
  EXTRA_LIBERTY="$(if $(filter fmc_top,$(1)),$(BUILD)/fmc_slice/abstract/fmc_slice_$(if $(filter SS,$(2)),slow,fast).lib)" $(5) \
  timeout 900 openroad -threads 4 -no_init -no_splash -exit scripts/own/sram_clock.tcl > $(4) 2>&1

.PHONY: sram-clock test-sram-clock-check
# $(call sram_clock_case,level,corner): one run and its table
define sram_clock_case
	$(call sram_clock_run,$(1),$(2),$(SRAM_CLOCK_VIEWS),$(OWN)/sram_clock/$(1)_$(2).log) \
	  || { tail -5 $(OWN)/sram_clock/$(1)_$(2).log; exit 1; }
	grep -v '^\[' $(OWN)/sram_clock/$(1)_$(2).log | tail -12
	grep -q '^PASS sram-clock' $(OWN)/sram_clock/$(1)_$(2).log

endef

sram-clock:
	@mkdir -p $(OWN)/sram_clock
	$(foreach level,fmc_slice fmc_top,$(foreach corner,SS FF,$(call sram_clock_case,$(level),$(corner))))
	@echo "PASS sram-clock"

# A gate limit of 0.1 um, then an SDC that is missing
test-sram-clock-check:
	@mkdir -p $(OWN_TESTS)/sram_clock
	! $(call sram_clock_run,fmc_slice,SS,$(SRAM_CLOCK_VIEWS),$(OWN_TESTS)/sram_clock/near.log,GATE_DISTANCE_UM=0.1)
	grep '^FAIL sram-clock: .* clock gates stand more than 0.1 um' $(OWN_TESTS)/sram_clock/near.log
	! $(call sram_clock_run,fmc_slice,SS,$(SRAM_CLOCK_VIEWS),$(OWN_TESTS)/sram_clock/no_sdc.log,SDC=constraints/none.sdc)
	grep '^FAIL sram-clock: constraints/none.sdc is missing' $(OWN_TESTS)/sram_clock/no_sdc.log
