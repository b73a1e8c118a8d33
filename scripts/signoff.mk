# ==========================================================================
# signoff.mk : every level from a clean checkout to sign-off
# ==========================================================================
# The slice is built and signed off first, since the top merges exactly
# that GDS and its levels check reads the slice's report. The top of
# release 1.2 is rebuilt and signed off again, because the ECO starts from
# it and its frozen check compares with it. The ECO follows, with its own
# sign-off. Flat timing of the four instances, the project checks, the
# tests, the hand-off views and the classes of the hold buffers are taken
# on the slice and the ECO'd top. Only SIGNOFF PASS at every level and
# passing checks make this target pass.
.PHONY: signoff

signoff:
	$(MAKE) slice-final slice-views
	set -o pipefail; $(MAKE) slice-signoff 2>&1 | tee $(BUILD)/signoff_fmc_slice.out || true
	$(MAKE) top-final
	set -o pipefail; $(MAKE) top-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top.out || true
	$(MAKE) eco-final
	set -o pipefail; $(MAKE) eco-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top_eco.out || true
	set -o pipefail; $(MAKE) -k eco-own-checks tests eco-tests test-own-checks test-budget-views 2>&1 | tee $(BUILD)/own_checks.out; echo $$? > $(BUILD)/own_checks.status
	set -o pipefail; $(MAKE) handoff test-handoff 2>&1 | tee $(BUILD)/handoff.out; echo $$? > $(BUILD)/handoff.status
	set -o pipefail; $(MAKE) eco-hold-classes 2>&1 | tee $(BUILD)/hold_classes.out; echo $$? > $(BUILD)/hold_classes.status
	grep -h '^SIGNOFF' $(BUILD)/signoff_fmc_slice.out $(BUILD)/signoff_fmc_top.out $(BUILD)/signoff_fmc_top_eco.out
	grep -h '^\(PASS\|FAIL\) ' $(BUILD)/own_checks.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_slice.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_top.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_top_eco.out
	test "$$(cat $(BUILD)/own_checks.status)" = 0
	test "$$(cat $(BUILD)/handoff.status)" = 0
	test "$$(cat $(BUILD)/hold_classes.status)" = 0
