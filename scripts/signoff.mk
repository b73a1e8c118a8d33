# ==========================================================================
# signoff.mk : every level from a clean checkout to sign-off
# ==========================================================================
# The slice is built and signed off first, since the top merges exactly
# that GDS and its levels check reads the slice's report. Flat timing of
# the four instances, the project checks, the tests, the hand-off views
# and the classes of the hold buffers follow on both levels as their
# sign-off runs leave them. Only SIGNOFF PASS at both levels and passing
# checks make this target pass.
.PHONY: signoff

signoff:
	$(MAKE) slice-final slice-views
	set -o pipefail; $(MAKE) slice-signoff 2>&1 | tee $(BUILD)/signoff_fmc_slice.out || true
	$(MAKE) top-final
	set -o pipefail; $(MAKE) top-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top.out || true
	set -o pipefail; $(MAKE) -k own-checks sram-clock tests test-own-checks test-budget-views 2>&1 | tee $(BUILD)/own_checks.out; echo $$? > $(BUILD)/own_checks.status
	set -o pipefail; $(MAKE) handoff test-handoff 2>&1 | tee $(BUILD)/handoff.out; echo $$? > $(BUILD)/handoff.status
	set -o pipefail; $(MAKE) hold-classes 2>&1 | tee $(BUILD)/hold_classes.out; echo $$? > $(BUILD)/hold_classes.status
	grep -h '^SIGNOFF' $(BUILD)/signoff_fmc_slice.out $(BUILD)/signoff_fmc_top.out
	grep -h '^\(PASS\|FAIL\) ' $(BUILD)/own_checks.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_slice.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_top.out
	test "$$(cat $(BUILD)/own_checks.status)" = 0
	test "$$(cat $(BUILD)/handoff.status)" = 0
	test "$$(cat $(BUILD)/hold_classes.status)" = 0
