# ==========================================================================
# config.mk : top level layout flow settings, by stage
# ==========================================================================
export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT        := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = fmc_top
export DESIGN_NICKNAME = fmc_top
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------
# The slice is a hardened block, read through its routed views. The
# layout reads copies that also hold the slice's minimum port budgets at
# each corner (budget_views.py). The queue SRAMs have a typical view only.
SLICE_VIEWS    ?= $(PROJECT_ROOT)/build/fmc_slice/abstract
SLICE_LEF      ?= $(SLICE_VIEWS)/fmc_slice.lef
export SLICE_LIB_SLOW    ?= $(SLICE_VIEWS)/budget/fmc_slice_slow.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/budget/fmc_slice_typical.lib
export SLICE_LIB_FAST    ?= $(SLICE_VIEWS)/budget/fmc_slice_fast.lib
SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Flops and clock buffers take the first flavour. The budgets differ by
# corner in a way that SS and FF alone do not bound, so repair sees TT too.
export ASAP7_USE_VT       = RVT LVT SLVT
export CORNER             = WC
export CORNERS            = slow typical fast
export ADDITIONAL_LEFS    = $(SRAM_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS    = $(SRAM_LIB) $(SLICE_LIB_SLOW)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_LIB_SLOW)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_LIB_TYPICAL)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_LIB_FAST)

# Every session of both levels reads the same list of unused cells. The
# platform sets this variable after the design's settings, hence the
# override.
override export DONT_USE_CELLS = $(shell awk '!/^#/ && NF {print $$1}' $(TOP_FLOW_DIR)/../dont_use.txt)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(FLOW_WORK)/synth/fmc_top.v
export SDC_FILE            = $(TOP_FLOW_DIR)/flow.sdc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# outline.tcl computes the die from the slice view. The spine height and
# the margins are derived in the top floorplan document.
export TOP_EDGE_MARGIN   = 0.9
export TOP_SPINE_HEIGHT  = 44.0
export TOP_SLICE_CHANNEL = 4.0
export TOP_SRAM_GAP      = 2.0
export TOP_SRAM_CHANNEL  = 20.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/slice/scan_swap.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Bumps stand for the chip's supply bumps over the top (bump_sources.tcl).
export TOP_BUMP_PITCH = 40.0
export TOP_BUMP_PAD   = 20.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_FIRST_CHAIN   = 8
export SCAN_STRIP_WIDTH       = 6.0

# Spare groups are placed after global placement, once the stitch is done,
# and the detailed placer makes them legal with the rest.
export SPARE_TCL              = $(PROJECT_ROOT)/flow/spares.tcl
export SPARE_PLAN             = $(PROJECT_ROOT)/flow/spares.txt

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The tree runs on M4 and above, so clock wires are estimated as M5.
# Without a bound the tree builder spends skew on data paths, and the port
# registers must stay within 44 ps of the mean arrival.
export LAYER_PARASITICS_FILE  = $(TOP_FLOW_DIR)/wire_rc.tcl
# The slice's tree uses the same SLVT buffer, so that the branches to the
# slices and the trees inside them scale alike from SS to FF.
export TOP_CLOCK_BUFFER       = BUFx12_ASAP7_75t_SL
export CTS_BUF_LIST           = $(TOP_CLOCK_BUFFER)
export CTS_ARGS               = -buf_list $(TOP_CLOCK_BUFFER) -max_skew 25
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_balance.tcl
export TOP_SLICE_CLOCK_SHIFT  = 20 14
export TOP_SRAM_CLOCK_LIFT    = 1
# An SRAM clock gate is fed one level higher still, for its own delay
export TOP_SRAM_GATE_LIFT     = 1
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)
# The router's crosstalk cures are on. Without them the router's own
# crosstalk timing missed hold on 109 ends at FF, mostly at the export
# SRAMs' write data, and the top needed 794 more hold buffers.
# make NOISE_CURES=0 lays it out without them.
NOISE_CURES ?= 1
ifeq ($(NOISE_CURES),0)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/noise_cures_off.tcl
else
# The cures and the setup repair of the global-route stage work on the
# router's crosstalk timing, which ends with the stage.
export PRE_GLOBAL_ROUTE_TCL  = $(CROSSTALK_AIM_TCL)
export POST_GLOBAL_ROUTE_TCL = $(CROSSTALK_PLAIN_TCL)
endif

# Hold is repaired on the routed top (eco.tcl, 9 ps on extracted wires).
# On the global routes it padded some 1,200 paths behind the slices'
# eviction outputs that routed with 100 ps to spare, so the margin here
# keeps that repair off.
export HOLD_SLACK_MARGIN      = -1000
export SETUP_SLACK_MARGIN     = 6

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl

# The slice layout is merged from a run-time copy whose own via cells are
# renamed (slice_gds.py). Its pin shapes already lie under its own wires on
# the drawing datatype, so the top's wires meet metal there.
export ADDITIONAL_GDS = $(FLOW_WORK)/objects/fmc_slice.gds
