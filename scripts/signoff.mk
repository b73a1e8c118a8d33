# ==========================================================================
# signoff.mk : every level from a clean checkout to sign-off
# ==========================================================================
# The slice is built and signed off first, since the top merges exactly
# that GDS and its levels check reads the slice's report. Flat timing, the
# project checks, the tests, the hand-off and the hold classes follow on
# both levels. Only SIGNOFF PASS at both and passing checks make this
# target pass.
.PHONY: signoff

SIGNOFF_OUTS  = $(BUILD)/signoff_fmc_slice.out $(BUILD)/signoff_fmc_top.out
SIGNOFF_STEPS = own_checks handoff hold_classes

signoff:
	$(MAKE) slice-final slice-views
	set -o pipefail; $(MAKE) slice-signoff 2>&1 | tee $(BUILD)/signoff_fmc_slice.out || true
	$(MAKE) top-final
	set -o pipefail; $(MAKE) top-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top.out || true
	set -o pipefail; $(MAKE) -k own-checks sram-clock tests test-own-checks test-budget-views 2>&1 | tee $(BUILD)/own_checks.out; echo $$? > $(BUILD)/own_checks.status
	set -o pipefail; $(MAKE) handoff test-handoff 2>&1 | tee $(BUILD)/handoff.out; echo $$? > $(BUILD)/handoff.status
	set -o pipefail; $(MAKE) -k hold-classes 2>&1 | tee $(BUILD)/hold_classes.out; echo $$? > $(BUILD)/hold_classes.status
	grep -h '^SIGNOFF' $(SIGNOFF_OUTS)
	grep -h '^\(PASS\|FAIL\) ' $(BUILD)/own_checks.out || true
	for out in $(SIGNOFF_OUTS); do grep -q '^SIGNOFF PASS' $$out || exit 1; done
	for step in $(SIGNOFF_STEPS); do test "$$(cat $(BUILD)/$$step.status)" = 0 || { echo "$$step failed"; exit 1; }; done
