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
# Flops take the first flavour.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_DIR)/wire_rc.tcl

# Every session of both levels reads the same list of unused cells. The
# platform sets this variable after the design's settings, hence the
# override.
override export DONT_USE_CELLS = $(shell awk '!/^#/ && NF {print $$1}' $(SLICE_DIR)/../dont_use.txt)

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
export DIE_AREA        = 0 0 181.764 97.2
export CORE_AREA       = 1.08 1.08 180.684 96.12
export FLOORPLAN_WAY_CHANNEL = 6.48
export FLOORPLAN_KEY_BANK    = way[^0-9]*([0-9]+)[^0-9].*key
export FLOORPLAN_RECORD_BANK = way[^0-9]*([0-9]+)[^0-9].*rec
export MACRO_ROWS_HALO_X     = 0.54
export MACRO_ROWS_HALO_Y     = 0.54

export MAKE_TRACKS         = $(SLICE_DIR)/tracks.tcl
export PRE_FLOORPLAN_TCL   = $(SLICE_DIR)/dont_use.tcl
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

# Spare groups are placed after global placement, once the stitch is done,
# and the detailed placer makes them legal with the rest.
export SPARE_TCL              = $(SLICE_DIR)/../spares.tcl
export SPARE_PLAN             = $(SLICE_DIR)/../spares.txt

# The tie repair of the floorplan sees a buffer on every port. The port
# buffers go at global placement, and constant ports then share a tie, so
# they are split after detailed placement.
export POST_DETAIL_PLACE_TCL  = $(SLICE_DIR)/tie_ports.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# CTS_ARGS replaces the flow's own tree options. Without a skew bound the
# tree builder spends skew on data paths, and the port registers must stay
# within 30 ps of the mean arrival.
# The tree is built of SLVT buffers. With the RVT buffer it was 7 to 8
# levels and 327 ps deep at SS, and the top delays its whole tree to match
# that, which the 5% derate turns into hold buffers.
export SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL

# SRAM clock gates are fed this many tree levels above the nearest register
# leaf, so that the gate and the SRAM's own buffer arrive with the leaves.
export SLICE_SRAM_CLOCK_LIFT = 2
export CTS_BUF_LIST       = $(SLICE_CLOCK_BUFFER)
export CTS_ARGS           = -buf_list $(SLICE_CLOCK_BUFFER) -max_skew 25

# Repair runs after the tree in POST_CTS_TCL, once the constraints have
# been read again against the built tree. SDC_FILE is gone by then.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_FLOW_SDC         = $(SLICE_DIR)/flow.sdc
export PRE_CTS_TCL            = $(SLICE_DIR)/cts_detach.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/cts_attach.tcl

# The SRAM inputs need about 50 ps of hold at every corner, which the
# Liberty holds. The margin covers extraction against the estimate and the
# 4 to 6 ps that flat timing of the top loses inside a block.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# The stage's own repair after global routing cannot take extra options,
# so it is skipped and grt_repair.tcl runs the same steps in its place.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(SLICE_DIR)/grt_repair.tcl

# The eviction output paths get double spacing. Repair on the router's
# crosstalk timing, at global route or on the routed slice, broke plain
# setup by 16 to 34 ps, so the slice repairs on plain timing only.
export PRE_GLOBAL_ROUTE_TCL    = $(SLICE_DIR)/grt_setup.tcl

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------
# fakeram_256x128 has an abstract only and no layout.
export GDS_ALLOW_EMPTY = fakeram_256x128
