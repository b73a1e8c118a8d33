# ==========================================================================
# spares.mk : spare cell report and pictures of both levels
# ==========================================================================
.PHONY: spare-report spare-pictures test-spare-report

SPARE_PLAN           ?= flow/spares.txt
# The plan's NAND2, which the wrong-cell case of test-spare-report swaps
SPARE_NAND            = $(shell awk '$$1 == "cell" && $$2 == "nand" { print $$3 }' $(SPARE_PLAN))
SPARE_SLICE_DEF      ?= $(BUILD)/fmc_slice/results/final.def
SPARE_TOP_DEF        ?= $(BUILD)/fmc_top/results/final.def
SPARE_LEF_DIR        ?= $(FLOW_HOME)/platforms/asap7/lef
SPARE_OUT            ?= $(OWN)/spares
# Empty takes the plan's distance_um of the level
SPARE_SLICE_DISTANCE ?=
SPARE_TOP_DISTANCE   ?=

# $(call spare_halo,level): MACRO_ROWS_HALO_X,Y of the level's layout settings
spare_halo = $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/$(1)/config.mk),$(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' flow/$(1)/config.mk)

# $(call spare_run,level,DEF,halo,distance,report,more options)
spare_run = python3 scripts/own/spare_report.py --plan $(SPARE_PLAN) --lef-dir $(SPARE_LEF_DIR) --level $(1) \
  --def $(2) --halo $(3) $(if $(strip $(4)),--distance-um $(4)) --out $(5) $(6)

# Both levels run, then either failure fails the target
spare-report:
	@mkdir -p $(SPARE_OUT)
	status=0; \
	$(call spare_run,fmc_slice,$(SPARE_SLICE_DEF),$(call spare_halo,slice),$(SPARE_SLICE_DISTANCE),$(SPARE_OUT)/fmc_slice.txt) || status=1; \
	$(call spare_run,fmc_top,$(SPARE_TOP_DEF),$(call spare_halo,top),$(SPARE_TOP_DISTANCE),$(SPARE_OUT)/fmc_top.txt, \
	  --block fmc_slice=$(SPARE_SLICE_DEF)) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
spare_picture = $(PYTHON_EXE) scripts/own/spare_picture.py --plan $(SPARE_PLAN) --lef-dir $(SPARE_LEF_DIR) \
  --level $(1) --def $(2) --out $(3) $(4)

spare-pictures:
	$(call spare_picture,fmc_slice,$(SPARE_SLICE_DEF),doc/fmc_slice_spares.png)
	$(call spare_picture,fmc_top,$(SPARE_TOP_DEF),doc/fmc_top_spares.png,--block fmc_slice=$(SPARE_SLICE_DEF))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
SPARE_TESTS  = $(OWN_TESTS)/spares

# $(call spare_fixture,shape,design,file,more options)
spare_fixture = python3 scripts/own/spare_fixture.py --plan $(SPARE_PLAN) --shape $(1) --design $(2) --out $(3) $(4)

# $(call spare_case,name,slice DEF,top DEF,more variables): the target on a
# case, which must fail, with its output in SPARE_TESTS/name.log
spare_case = ! $(MAKE) --no-print-directory spare-report SPARE_SLICE_DEF=$(2) SPARE_TOP_DEF=$(3) \
  SPARE_OUT=$(SPARE_TESTS)/$(1) $(4) > $(SPARE_TESTS)/$(1).log 2>&1

# Good fixtures of both levels, then layouts without spares, a group
# without its xor, a slice limit of 10 um, a missing DEF, a wrong cell
# type and an unplaced spare
test-spare-report:
	rm -rf $(SPARE_TESTS) && mkdir -p $(SPARE_TESTS)
	$(call spare_fixture,slice,fmc_slice,$(SPARE_TESTS)/slice.def)
	$(call spare_fixture,top,fmc_top,$(SPARE_TESTS)/top.def)
	$(MAKE) --no-print-directory spare-report SPARE_SLICE_DEF=$(SPARE_TESTS)/slice.def SPARE_TOP_DEF=$(SPARE_TESTS)/top.def \
	  SPARE_OUT=$(SPARE_TESTS)/good > $(SPARE_TESTS)/good.log 2>&1
	test "$$(grep -c '^PASS spare-report$$' $(SPARE_TESTS)/good.log)" = 2
	! grep '^FAIL' $(SPARE_TESTS)/good.log
	$(call spare_fixture,slice,fmc_slice,$(SPARE_TESTS)/slice_bare.def,--no-spares)
	$(call spare_fixture,top,fmc_top,$(SPARE_TESTS)/top_bare.def,--no-spares)
	$(call spare_case,bare,$(SPARE_TESTS)/slice_bare.def,$(SPARE_TESTS)/top_bare.def)
	grep '^FAIL spare-report: fmc_slice: no spare cells$$' $(SPARE_TESTS)/bare/fmc_slice.txt
	grep '^FAIL spare-report: fmc_top: no spare cells$$' $(SPARE_TESTS)/bare/fmc_top.txt
	$(call spare_fixture,top,fmc_top,$(SPARE_TESTS)/top_no_xor.def,--drop 07:xor)
	$(call spare_case,no_xor,$(SPARE_TESTS)/slice.def,$(SPARE_TESTS)/top_no_xor.def)
	grep '^PASS spare-report$$' $(SPARE_TESTS)/no_xor/fmc_slice.txt
	grep '^FAIL spare-report: fmc_top: group 07 xor indices none, planned 0 to 0$$' $(SPARE_TESTS)/no_xor/fmc_top.txt
	$(call spare_case,near,$(SPARE_TESTS)/slice.def,$(SPARE_TESTS)/top.def,SPARE_SLICE_DISTANCE=10)
	grep '^FAIL spare-report: fmc_slice: inverter spares [0-9.]* um from a cell, at most 10$$' $(SPARE_TESTS)/near/fmc_slice.txt
	grep '^PASS spare-report$$' $(SPARE_TESTS)/near/fmc_top.txt
	$(call spare_case,missing,$(SPARE_TESTS)/none.def,$(SPARE_TESTS)/top.def)
	grep '^FAIL spare-report: .*/none.def is missing$$' $(SPARE_TESTS)/missing/fmc_slice.txt
	grep '^FAIL spare-report: .*/none.def is missing$$' $(SPARE_TESTS)/missing/fmc_top.txt
	sed 's/ spare_g03_nand0 $(SPARE_NAND) / spare_g03_nand0 NAND2xp5_ASAP7_75t_R /' $(SPARE_TESTS)/slice.def > $(SPARE_TESTS)/slice_cell.def
	sed 's/ spare_g11_flop0 \(DFFHQNx1_ASAP7_75t_R\) + PLACED .*/ spare_g11_flop0 \1 ;/' $(SPARE_TESTS)/top.def > $(SPARE_TESTS)/top_unplaced.def
	$(call spare_case,cell,$(SPARE_TESTS)/slice_cell.def,$(SPARE_TESTS)/top_unplaced.def)
	grep '^FAIL spare-report: fmc_slice: spare_g03_nand0 is NAND2xp5_ASAP7_75t_R, planned $(SPARE_NAND)$$' $(SPARE_TESTS)/cell/fmc_slice.txt
	grep '^FAIL spare-report: fmc_top: spare_g11_flop0 is unplaced$$' $(SPARE_TESTS)/cell/fmc_top.txt
