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

# laypnr's hold repair also pads ends that already meet the hold margin.
# -hold_missed_only restricts it to ends below the margin. The layout
# scripts append this to each of their hold repairs.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# Sessions that repair under the router's crosstalk timing source the first
# file before and the second after.
export CROSSTALK_AIM_TCL   = $(abspath tools/crosstalk_aim.tcl)
export CROSSTALK_PLAIN_TCL = $(abspath tools/crosstalk_plain.tcl)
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
KIT_LIBRARIES = $(foreach flavour,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(call reference,top,sources,file)
# The scan outputs leave the reference, since the RTL ties them low.
reference = $(SYNTHESIZER) ref --top $(1) $(addprefix --lib ,$(KIT_LIBRARIES)) --remove-port scan_out \
            -o $(3) --findings $(3).found $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# $(call equivalence_netlist,layout netlist,netlist for the proof)
# The scan outputs leave the netlist as well; they stay as wires.
equivalence_netlist = sed -e 's/^\( *\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' \
                          -e '/^module /,/);/s/\bscan_out, *//; /^module /,/);/s/, *scan_out)/)/' $(1) > $(2)

# $(call equivalence_job,folder,top,hints)
# Written into the real folder, with every input one folder below it.
equivalence_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBRARIES)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"; \
  echo "hints: ['in/$(3)']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1500"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  } > $(1)/job.yaml
empty :=
space := $(empty) $(empty)
comma := ,

# $(call prove,folder)
prove = cd "$$(realpath $(1))" && eqcheck --config job.yaml > prove.log 2>&1; status=$$?; tail -5 prove.log; exit $$status
