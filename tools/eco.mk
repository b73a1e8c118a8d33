# ==========================================================================
# eco.mk : equivalence reference of the ECO, the slices as boxes
# ==========================================================================
# $(call reference_boxed,top,sources,file,boxes)
reference_boxed = $(SYNTHESIZER) ref --top $(1) $(addprefix --lib ,$(KIT_LIBRARIES)) --remove-port scan_out \
                  $(addprefix --blackbox ,$(4)) -o $(3) --findings $(3).found $(2) > $(3).log 2>&1 \
                  || { tail -20 $(3).log; exit 1; }

# $(call equivalence_netlist_top,layout netlist,netlist for the proof)
# The top's scan outputs leave the port list and stay as wires.
equivalence_netlist_top = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput(\s+\[\d+:0\])?\s+scan_out;/wire$$1 scan_out;/' $(1) > $(2)

# $(call spare_synthesize,top,sources,sdc,folder,cells,nets kept apart[,more words])
# The patched RTL on the spare cell types alone, for a metal-only ECO
spare_synthesize = $(SYNTHESIZER) tools/spare_synth.tcl threads=$(ECO_THREADS) top=$(1) "files=$(strip $(2))" \
                   sdc=$(3) out=$(4) "cells=$(strip $(5))" "dont_touch=$(strip $(6))" $(7) > $(4)/synth.log 2>&1 \
                   || { tail -20 $(4)/synth.log; exit 1; }

# $(call equivalence_threads,folder,count): the job's thread count
equivalence_threads = sed -i 's/^threads: .*/threads: $(2)/' $(1)/job.yaml
