# ==========================================================================
# targets.tcl : top floorplan and scan targets for the project check
# ==========================================================================

# The top has no utilization target of its own. The window only catches a
# netlist that lost or doubled its logic, in percent of core less macros.
dict set targets utilization place {4.0 20.0}
dict set targets utilization route {4.0 25.0}

# Share of SLVT cells, in percent
dict set targets slvt_share_max 32

# Rows keep this far from every slice and SRAM, in um (x and y)
dict set targets keepout {2.0 2.0}

# Slices unrotated in the north row and flipped about x in the south row,
# queue SRAMs unrotated or mirrored about y
dict set targets macro_orientations {R0 MX MY}

# The slice view is a placed abstract of the slice flow.
dict set targets extra_lefs [list $::env(SLICE_LEF)]

# Descriptor, tick and scan inputs on the west edge
dict set targets pin_edge west
dict set targets pin_groups {
  {desc_* tick clk rst_n scan_en scan_in*}
}

# Scan
dict set targets scan_chains 10
dict set targets scan_enable scan_en

# Layers: signals and supplies
dict set targets signal_layers {M1 M7}
dict set targets supply_layers {M1 M9}
dict set targets supply_pin_layer M9
