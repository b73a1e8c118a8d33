# ==========================================================================
# targets.tcl : slice floorplan and scan targets for the project check
# ==========================================================================

# Standard cells over core less SRAMs, in percent, by stage
dict set targets utilization place {45.0 56.0}
dict set targets utilization route {55.5 56.5}

# Share of SLVT cells, in percent
dict set targets slvt_share_max 32

# Rows keep this far from every SRAM, in um (x and y)
dict set targets keepout {0.54 0.54}

# SRAMs unrotated (R0, DEF N) or mirrored (MY, DEF FN), in one row along
# the north edge
dict set targets macro_orientations {R0 MY}
dict set targets macro_row north
dict set targets key_bank_orientation MY
dict set targets record_bank_orientation R0

# Pins on the south edge, in groups from west to east
dict set targets pin_edge south
dict set targets pin_groups {
  {upd_*}
  {rst_n cfg_* now* scan_en scan_in*}
  {clk}
  {stat_* scan_out*}
  {evt_*}
}

# Scan
dict set targets scan_chains 2
dict set targets scan_enable scan_en

# Layers: signals and supplies
dict set targets signal_layers {M1 M6}
dict set targets supply_layers {M1 M6}
dict set targets supply_pin_layer M6
