# ==========================================================================
# eco_tests.mk : top testbench of the ECO on its patched RTL
# ==========================================================================
ECO_RTL_DIR  ?= $(ECO)/rtl
ECO_BENCH_TB  = $(ECO)/model/fmc_ref_pkg.sv $(ECO)/tb/fmc_top_tb.sv
ECO_RUNS     := $(ECO)/tests_run/top
ECO_PATCHES  := eco/tb.patch eco/tests.patch

.PHONY: eco-tests-sources eco-tests eco-tests-broken

# --------------------------------------------------------------------------
# Patched bench, model and tests
# --------------------------------------------------------------------------
# A patch that no longer applies exactly stops the build.
$(ECO)/stamps/bench.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find tb model tests -type f -not -name '*.pyc' | sort))

$(ECO)/stamps/bench.done: $(ECO)/stamps/bench.sum
	rm -rf $(ECO)/tb $(ECO)/model $(ECO)/tests
	mkdir -p $(ECO)
	cp -r tb model tests $(ECO)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
	  patch -d $(ECO) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-tests-sources: $(ECO)/stamps/bench.done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# Every run that design.json lists for the top bench, and the end reason run
eco-tests: eco-tests-sources
	test -s $(ECO_RTL_DIR)/fmc_export.sv || { echo "$(ECO_RTL_DIR): no patched RTL, run make eco-rtl"; exit 1; }
	$(call file_list,$(ECO_RUNS)/top.f,$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL)) $(ECO_BENCH_TB))
	{ $(call bench_field,design.json,d["plusargs"]); echo +test=end_reason; } | while read -r plusargs; do \
	  tests/expect.sh pass $(ECO_RUNS)/$$(echo $$plusargs | sed -e 's/^+//' -e 's/ +/_/g' -e 's/=/-/g').log "BENCH PASS" \
	    $(call simulate,$(ECO_RUNS)/top.f,fmc_top_tb,1) $$plusargs +period_ns=0.889 || exit 1; \
	done

# The patched tests' own target, which must see the broken copy fail
eco-tests-broken: eco-tests-sources
	test -s $(ECO_RTL_DIR)/fmc_export.sv || { echo "$(ECO_RTL_DIR): no patched RTL, run make eco-rtl"; exit 1; }
	$(MAKE) --no-print-directory -f Makefile -f $(ECO)/tests/end_reason/end_reason.mk test-end-reason \
	  END_REASON_RTL=$(ECO_RTL_DIR) END_REASON_BENCH=$(ECO) END_REASON=$(ECO)/tests_run/end_reason
