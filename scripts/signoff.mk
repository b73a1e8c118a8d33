# ==========================================================================
# signoff.mk : every level from a clean checkout to sign-off
# ==========================================================================
# The slice is built and signed off first, since the top merges its GDS
# and its levels check reads the slice's report. Only SIGNOFF PASS at both
# levels and passing project checks make this target pass.
.PHONY: signoff

signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) slice-signoff 2>&1 | tee $(BUILD)/signoff_fmc_slice.out
	$(MAKE) top-final
	$(MAKE) top-signoff 2>&1 | tee $(BUILD)/signoff_fmc_top.out
	$(MAKE) -k own-checks tests
	grep -h '^SIGNOFF' $(BUILD)/signoff_fmc_slice.out $(BUILD)/signoff_fmc_top.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_slice.out
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_fmc_top.out
