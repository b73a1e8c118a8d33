# ==========================================================================
# reset_ready.mk : desc_ready around resets under full traffic
# ==========================================================================
RESET_READY       := $(TESTS_WORK)/reset_ready
RESET_READY_TB    := tests/reset_ready/fmc_reset_ready_tb.sv
RESET_READY_RUN    = tests/expect.sh $(1) $(2)_$(3).log "TEST PASS" \
                     $(call simulate,$(2).f,fmc_reset_ready_tb,1) +case=$(3)
RESET_READY_CAUGHT = grep -q '^ERROR cycle [0-9]*: desc_ready sampled high at R + 2 of reset 1, inside the reset$$' $(1).log \
                     || { echo "$(1): not caught at R + 2"; exit 1; }

# The copy ready_late clears desc_ready with the ingress logic, one edge
# after R + 2, which is the behaviour before rst_early_n.
.PHONY: test-reset-ready
test-reset-ready:
	$(call file_list,$(RESET_READY)/good.f,$(TOP_RTL) $(RESET_READY_TB))
	$(call RESET_READY_RUN,pass,$(RESET_READY)/good,single)
	$(call RESET_READY_RUN,pass,$(RESET_READY)/good,repeat)
	grep '^EDGE\|^COUNT' $(RESET_READY)/good_single.log $(RESET_READY)/good_repeat.log
	$(call broken_rtl,$(RESET_READY)/ready_late,fmc_ingress.sv,'s/desc_ready <= rst_early_n & slices_ready & (queue_pop ? room_if_pop : room_if_stay);/desc_ready <= slices_ready \& (queue_pop ? room_if_pop : room_if_stay);/')
	$(call file_list,$(RESET_READY)/ready_late.f,$(addprefix $(RESET_READY)/ready_late/,$(TOP_RTL)) $(RESET_READY_TB))
	$(call RESET_READY_RUN,fail,$(RESET_READY)/ready_late,single)
	$(call RESET_READY_CAUGHT,$(RESET_READY)/ready_late_single)
	$(call RESET_READY_RUN,fail,$(RESET_READY)/ready_late,repeat)
	$(call RESET_READY_CAUGHT,$(RESET_READY)/ready_late_repeat)
