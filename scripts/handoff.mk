# ==========================================================================
# handoff.mk : hand-off views of both levels, read back
# ==========================================================================
# The views are taken from the final files and from the whole sign-off of
# each level. Nothing here depends on a layout stage, so a missing file
# stops the target instead of starting a layout.
HANDOFF         := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TOP     ?= $(top_WORK)
HANDOFF_TESTS   := $(BUILD)/handoff_tests

# $(call handoff_readback,views,out,jobs)
handoff_readback = HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) bash scripts/handoff/readback.sh $(1) $(2) \
                   $(BUILD)/fmc_slice/results/final.def $(HANDOFF_TOP)/results/final.def $(3)

.PHONY: handoff test-handoff

# The SDC files are written between collection and read-back: the resolve
# sessions time the project SDC with the sign-off helper at each mode and
# corner, and the sdc step writes out what the helper gave.
handoff:
	python3 scripts/handoff/handoff.py collect --build $(BUILD) --level fmc_top=$(HANDOFF_TOP) \
	  --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF)
	$(call handoff_readback,$(HANDOFF),$(HANDOFF)/resolved,resolve)
	python3 scripts/handoff/handoff.py sdc --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF) --resolved $(HANDOFF)/resolved
	$(call handoff_readback,$(HANDOFF),$(HANDOFF)/readback)
	python3 scripts/handoff/handoff.py manifest --out $(HANDOFF) --read-back $(HANDOFF)/readback
	cat $(HANDOFF)/manifest.txt

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# $(call broken_views,name), a copy of the hand-off whose files link back
broken_views = rm -rf $(HANDOFF_TESTS)/$(1) && cp -rs $(abspath $(HANDOFF)) $(HANDOFF_TESTS)/$(1) \
               && rm -rf $(HANDOFF_TESTS)/$(1)/readback

test-handoff: handoff
	rm -rf $(HANDOFF_TESTS) && mkdir -p $(HANDOFF_TESTS)/empty

# no final files
	! python3 scripts/handoff/handoff.py collect --build $(HANDOFF_TESTS)/empty --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF_TESTS)/missing > $(HANDOFF_TESTS)/missing.log 2>&1
	grep '^FAIL handoff: .*/empty/fmc_top/results/final.gds is missing' $(HANDOFF_TESTS)/missing.log
	grep '^FAIL handoff: .*builds no layout' $(HANDOFF_TESTS)/missing.log

# a slice abstract other than the one that the top was signed off with
	mkdir -p $(HANDOFF_TESTS)/stale
	cp -rs $(abspath $(BUILD)/fmc_slice) $(abspath $(BUILD)/fmc_top) $(HANDOFF_TESTS)/stale/
	rm $(HANDOFF_TESTS)/stale/fmc_slice/abstract/fmc_slice.lef
	{ cat $(BUILD)/fmc_slice/abstract/fmc_slice.lef; echo; } > $(HANDOFF_TESTS)/stale/fmc_slice/abstract/fmc_slice.lef
	! python3 scripts/handoff/handoff.py collect --build $(HANDOFF_TESTS)/stale --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF_TESTS)/stale_views > $(HANDOFF_TESTS)/stale.log 2>&1
	grep '^FAIL handoff: .*fmc_slice.lef differs from the file that sign-off of fmc_top read' $(HANDOFF_TESTS)/stale.log

# a LEF cut off inside its pins
	$(call broken_views,lef)
	rm $(HANDOFF_TESTS)/lef/fmc_slice/fmc_slice.lef
	head -n 2000 $(HANDOFF)/fmc_slice/fmc_slice.lef > $(HANDOFF_TESTS)/lef/fmc_slice/fmc_slice.lef
	! $(call handoff_readback,$(HANDOFF_TESTS)/lef,$(HANDOFF_TESTS)/lef/readback,abstract) > $(HANDOFF_TESTS)/lef.log
	grep '^FAIL handoff-abstract: ' $(HANDOFF_TESTS)/lef.log

# a slow timing model cut off half way
	$(call broken_views,liberty)
	rm $(HANDOFF_TESTS)/liberty/fmc_slice/fmc_slice_slow.lib
	head -c 200000 $(HANDOFF)/fmc_slice/fmc_slice_slow.lib > $(HANDOFF_TESTS)/liberty/fmc_slice/fmc_slice_slow.lib
	! $(call handoff_readback,$(HANDOFF_TESTS)/liberty,$(HANDOFF_TESTS)/liberty/readback,abstract) > $(HANDOFF_TESTS)/liberty.log
	grep '^FAIL handoff-abstract: .*fmc_slice_slow.lib not read' $(HANDOFF_TESTS)/liberty.log

# a top GDS without the slice cell
	$(call broken_views,gds)
	rm $(HANDOFF_TESTS)/gds/fmc_top/fmc_top.gds
	$(PYTHON_EXE) scripts/handoff/drop_cell.py $(HANDOFF)/fmc_top/fmc_top.gds fmc_slice $(HANDOFF_TESTS)/gds/fmc_top/fmc_top.gds
	! $(call handoff_readback,$(HANDOFF_TESTS)/gds,$(HANDOFF_TESTS)/gds/readback,gds-fmc_top) > $(HANDOFF_TESTS)/gds.log
	grep '^FAIL handoff-gds fmc_top: no cell fmc_slice' $(HANDOFF_TESTS)/gds.log

# a slice SPEF that covers one net
	$(call broken_views,spef)
	rm $(HANDOFF_TESTS)/spef/fmc_slice/fmc_slice_SS.spef
	cp tests/cases/flat_partial.spef $(HANDOFF_TESTS)/spef/fmc_slice/fmc_slice_SS.spef
	! $(call handoff_readback,$(HANDOFF_TESTS)/spef,$(HANDOFF_TESTS)/spef/readback,abstract timing-fmc_slice-func-SS) > $(HANDOFF_TESTS)/spef.log
	grep '^FAIL handoff-timing fmc_slice func SS: .* loaded nets without parasitics' $(HANDOFF_TESTS)/spef.log

# a top netlist with one slice of an unknown block
	$(call broken_views,netlist)
	rm $(HANDOFF_TESTS)/netlist/fmc_top/fmc_top.v
	sed 's/^ *fmc_slice u_slice2 /  fmc_slice_spare u_slice2 /' $(HANDOFF)/fmc_top/fmc_top.v > $(HANDOFF_TESTS)/netlist/fmc_top/fmc_top.v
	! cmp -s $(HANDOFF)/fmc_top/fmc_top.v $(HANDOFF_TESTS)/netlist/fmc_top/fmc_top.v
	! $(call handoff_readback,$(HANDOFF_TESTS)/netlist,$(HANDOFF_TESTS)/netlist/readback,timing-fmc_top-func-FF) > $(HANDOFF_TESTS)/netlist.log
	grep '^FAIL handoff-timing fmc_top func FF: 1 cells without a timing model' $(HANDOFF_TESTS)/netlist.log

# a slice SDC at SS whose reference pin is another register's clock pin,
# the one that the helper chose at TT
	$(call broken_views,pin)
	rm $(HANDOFF_TESTS)/pin/fmc_slice/fmc_slice_func_SS.sdc
	pin=$$(grep -m1 -o -- '-reference_pin \[get_pins {[^}]*}\]' $(HANDOFF)/fmc_slice/fmc_slice_func_TT.sdc) \
	  && test -n "$$pin" && sed "s|-reference_pin \[get_pins {[^}]*}\]|$$pin|" \
	  $(HANDOFF)/fmc_slice/fmc_slice_func_SS.sdc > $(HANDOFF_TESTS)/pin/fmc_slice/fmc_slice_func_SS.sdc
	! cmp -s $(HANDOFF)/fmc_slice/fmc_slice_func_SS.sdc $(HANDOFF_TESTS)/pin/fmc_slice/fmc_slice_func_SS.sdc
	! $(call handoff_readback,$(HANDOFF_TESTS)/pin,$(HANDOFF_TESTS)/pin/readback,abstract timing-fmc_slice-func-SS) > $(HANDOFF_TESTS)/pin.log
	grep '^FAIL handoff-timing fmc_slice func SS: port slack differs from the helper session' $(HANDOFF_TESTS)/pin.log

# a top SDC that still sources the sign-off helper: the project SDC itself
	$(call broken_views,helper)
	rm $(HANDOFF_TESTS)/helper/fmc_top/fmc_top_func_FF.sdc
	cp constraints/fmc_top_func.sdc $(HANDOFF_TESTS)/helper/fmc_top/fmc_top_func_FF.sdc
	! $(call handoff_readback,$(HANDOFF_TESTS)/helper,$(HANDOFF_TESTS)/helper/readback,timing-fmc_top-func-FF) > $(HANDOFF_TESTS)/helper.log
	grep '^FAIL handoff-timing fmc_top func FF: SDC is not self-contained, line [0-9]* sources a file: source /opt/signoff/sdc.tcl' $(HANDOFF_TESTS)/helper.log
