# ==========================================================================
# config.mk : slice layout flow settings, by stage
# ==========================================================================
SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = fmc_slice
export DESIGN_NICKNAME = fmc_slice
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------
# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_DIR)/wire_rc.tcl

# DFFHQx4 has no scan twin. The platform sets this list after the design's
# settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(FLOW_WORK)/synth/fmc_slice.v
export SDC_FILE            = $(SLICE_DIR)/flow.sdc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Outline and channel widths are derived in the floorplan document.
export DIE_AREA        = 0 0 179.82 97.2
export CORE_AREA       = 1.08 1.08 178.74 96.12
export FLOORPLAN_WAY_CHANNEL = 6.48
export FLOORPLAN_KEY_BANK    = way[^0-9]*([0-9]+)[^0-9].*key
export FLOORPLAN_RECORD_BANK = way[^0-9]*([0-9]+)[^0-9].*rec
export MACRO_ROWS_HALO_X     = 0.54
export MACRO_ROWS_HALO_Y     = 0.54

export MAKE_TRACKS         = $(SLICE_DIR)/tracks.tcl
export FOOTPRINT_TCL       = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export TAPCELL_TCL         = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_DIR)/scan_stitch.tcl
export SCAN_STRIP_WIDTH       = 6.0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
