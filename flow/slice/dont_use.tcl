# ==========================================================================
# dont_use.tcl : unused cells for the floorplan's repair
# ==========================================================================
# The stock floorplan step repairs setup before any stage has read
# DONT_USE_CELLS, and it chose INVxp33, NOR2xp67 and HB1xp67 cells there.
set_dont_use $::env(DONT_USE_CELLS)
