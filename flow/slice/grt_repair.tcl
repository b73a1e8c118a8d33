# ==========================================================================
# grt_repair.tcl : repair on the global routes
# ==========================================================================
# The same steps as the stage's own repair, which SKIP_INCREMENTAL_REPAIR
# turns off. They now run after antenna repair, which the stage does first.

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------
# Only ends below HOLD_SLACK_MARGIN get hold buffers. Ends above it were
# padded as well, and 187 of those register paths needed no buffer at any
# sign-off corner.
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

