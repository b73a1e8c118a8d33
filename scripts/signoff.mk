# ==========================================================================
# signoff.mk : every level from a clean checkout to sign-off
# ==========================================================================
# The slice is built and signed off first, since the top merges exactly
# that GDS and its levels check reads the slice's report. The base top with
# its spares follows, then the metal-only ECO on it and the ECO'd top's
# sign-off variant. Flat timing, the project checks, the tests and the
# hold classes run on both tops, and the hand-off views are the ECO'd
# top's, which the release ships. Only SIGNOFF PASS at all three and
# passing checks make this target pass.
.PHONY: signoff

SIGNOFF_OUTS = $(BUILD)/signoff_fmc_slice.out $(BUILD)/signoff_fmc_top.out $(BUILD)/signoff_fmc_top_eco.out
SIGNOFF_STEPS = own_checks eco_checks handoff hold_classes

signoff:
	$(MAKE) slice-final slice-views
	set -o pipefail; $(MAKE) slice-signoff 2>&1 | tee $(BUILD)/signoff_fmc_slice.out || true
	$(MAKE) top-final
	set -o pipefail; $(MAKE) top-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top.out || true
	$(MAKE) eco-final eco-tests-sources
	set -o pipefail; $(MAKE) eco-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top_eco.out || true
	set -o pipefail; $(MAKE) -k own-checks sram-clock tests test-own-checks test-budget-views 2>&1 | tee $(BUILD)/own_checks.out; echo $$? > $(BUILD)/own_checks.status
	set -o pipefail; $(MAKE) -k eco-frozen-check eco-own-checks eco-equiv test-eco-equiv eco-tests eco-tests-broken test-eco-metal-layers test-eco-metal-spares test-eco-cones 2>&1 | tee $(BUILD)/eco_checks.out; echo $$? > $(BUILD)/eco_checks.status
	set -o pipefail; $(MAKE) eco-handoff 2>&1 | tee $(BUILD)/handoff.out; echo $$? > $(BUILD)/handoff.status
	set -o pipefail; $(MAKE) -k hold-classes eco-hold-classes 2>&1 | tee $(BUILD)/hold_classes.out; echo $$? > $(BUILD)/hold_classes.status
	grep -h '^SIGNOFF' $(SIGNOFF_OUTS)
	grep -h '^\(PASS\|FAIL\) ' $(BUILD)/own_checks.out $(BUILD)/eco_checks.out || true
	for out in $(SIGNOFF_OUTS); do grep -q '^SIGNOFF PASS' $$out || exit 1; done
	for step in $(SIGNOFF_STEPS); do test "$$(cat $(BUILD)/$$step.status)" = 0 || { echo "$$step failed"; exit 1; }; done
