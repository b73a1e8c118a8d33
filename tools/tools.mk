# ==========================================================================
# tools.mk : command lines of synthesis, layout, simulation, equivalence
# ==========================================================================
# Runs repeat exactly only at a fixed thread count.
THREADS := 6

# --------------------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------------------
# $(call synthesize,top,sources,sdc,folder[,more words])
SYNTHESIZER := gatesyn
synthesize = $(SYNTHESIZER) tools/synth.tcl threads=$(THREADS) top=$(1) "files=$(strip $(2))" \
             sdc=$(3) out=$(4) $(5) > $(4)/synth.log 2>&1 \
             || { tail -20 $(4)/synth.log; exit 1; }

# --------------------------------------------------------------------------
# Place and route (laypnr in the stock flow)
# --------------------------------------------------------------------------
# $(call layout,config,work folder,targets)
ROUTER := $(shell command -v laypnr)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath $(1)) FLOW_WORK=$(abspath $(2)) \
         WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2))/results \
         LOG_DIR=$(abspath $(2))/logs REPORTS_DIR=$(abspath $(2))/reports \
         OBJECTS_DIR=$(abspath $(2))/objects \
         OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) $(3)

# $(call router_script,script,log,VARIABLE=value ..)
router_script = env $(3) $(ROUTER) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 \
                || { tail -20 $(2); exit 1; }

# --------------------------------------------------------------------------
# Simulation (poppy)
# --------------------------------------------------------------------------
# $(call simulate,file list,top,seed)
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# --------------------------------------------------------------------------
# Equivalence (eqcheck, reference from gatesyn)
# --------------------------------------------------------------------------
# $(call reference,top,sources,file,more words)
reference = $(SYNTHESIZER) ref --top $(1) -o $(3) --findings $(3).found $(4) $(2)
# $(call prove,job file)
prove = eqcheck --config $(1)
