# ==========================================================================
# tapcell.tcl : row cutting and well taps around the macros
# ==========================================================================
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Row pieces shorter than 14 um, as in the slice channel and beside the
# queue SRAMs, get no tap of their own, so they are removed and left to
# routing.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14.0 * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: removed $removed short row pieces"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
