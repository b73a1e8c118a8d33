# ==========================================================================
# tapcell.tcl : rows cut at the SRAMs, well taps and end caps
# ==========================================================================

# Taps every 25 um keep each cell within the kit's 30 um of a tap, also in
# the short rows of the way channels.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# --------------------------------------------------------------------------
# Every row piece has a tap
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lappend taps [$inst getBBox]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} { incr bare }
}
if {$bare} {
  utl::error FLW 921 "$bare row pieces have no tap"
}
utl::info FLW 922 "[llength [$block getRows]] row pieces, [llength $taps] taps"
