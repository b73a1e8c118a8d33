# ==========================================================================
# geometry.tcl : top outline, slice rows, spine and export column
# ==========================================================================

# --------------------------------------------------------------------------
# Grid arithmetic
# --------------------------------------------------------------------------
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_size {name} {
  set db [ord::get_db]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "geometry: no LEF view of $name is loaded"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# --------------------------------------------------------------------------
# Top floorplan from the slice and SRAM views
# --------------------------------------------------------------------------
# Every figure is in um, in die coordinates. The outline follows from the
# slice view, the spine height and the 2:1 aspect, so a new slice abstract
# moves the whole floorplan without edits here.
proc top_geometry {} {
  set site_width  0.054
  set row_height  0.270
  # A slice origin on this pitch keeps the slice's M3 and M5 pins on the
  # top's tracks and its cells on the site grid.
  set slice_pitch 0.432
  # SRAM M4 pins sit on the top's M4 tracks when the origin is on this pitch.
  set sram_pitch  2.160

  lassign [master_size fmc_slice] slice_width slice_height
  lassign [master_size fakeram_256x128] sram_width sram_height

  set margin_x [snap_up $::env(TOP_EDGE_MARGIN) $slice_pitch]
  set margin_y [snap_up $::env(TOP_EDGE_MARGIN) $row_height]
  set spine    [snap_up $::env(TOP_SPINE_HEIGHT) $row_height]
  set slice_rows [snap_up $slice_height $row_height]

  # rows and spine
  set height [expr {2 * $margin_y + 2 * $slice_rows + $spine}]
  set width  [expr {2 * $height}]
  set south_y  $margin_y
  set spine_y0 [expr {$margin_y + $slice_rows}]
  set spine_y1 [expr {$spine_y0 + $spine}]
  set north_y  $spine_y1

  # slices and the channel between them
  set west_x   $margin_x
  set east_x   [snap_up [expr {$west_x + $slice_width + $::env(TOP_SLICE_CHANNEL)}] $slice_pitch]
  set channel  [expr {$east_x - $west_x - $slice_width}]
  if {$channel > 10.0 + 1e-6} {
    error "geometry: channel of [format %.3f $channel] um between slices is over 10 um"
  }

  # Export column along the east edge: the facing SRAM pair with the queue
  # logic between them. Whatever width the 2:1 outline leaves beyond the
  # slices widens the east end of the spine, where the eviction buses land.
  set column_x1 [expr {$width - $margin_x}]
  set sram_gap  $::env(TOP_SRAM_GAP)
  set sram_east_x [snap_down [expr {$column_x1 - $sram_width}] $slice_pitch]
  set sram_west_x [snap_down [expr {$sram_east_x - $::env(TOP_SRAM_CHANNEL) - $sram_width}] $slice_pitch]
  set sram_channel [expr {$sram_east_x - $sram_west_x - $sram_width}]
  set column_x0 $sram_west_x
  set column    [expr {$column_x1 - $column_x0}]
  set spine_end [expr {$column_x0 - $east_x - $slice_width}]
  if {$spine_end < $sram_gap} {
    error "geometry: the export column of [format %.3f $column] um overlaps the east slices"
  }
  set sram_y [snap_up [expr {$spine_y1 + $sram_gap}] $sram_pitch]
  if {$sram_y + $sram_height > $height - $margin_y} {
    error "geometry: the queue SRAMs do not fit above the spine"
  }

  return [dict create \
    width $width height $height margin_x $margin_x margin_y $margin_y \
    site_width $site_width row_height $row_height \
    slice_width $slice_width slice_height $slice_height \
    south_y $south_y north_y $north_y spine_y0 $spine_y0 spine_y1 $spine_y1 spine $spine \
    west_x $west_x east_x $east_x channel $channel \
    column_x0 $column_x0 column_x1 $column_x1 column $column spine_end $spine_end \
    sram_width $sram_width sram_height $sram_height \
    sram_west_x $sram_west_x sram_east_x $sram_east_x sram_y $sram_y sram_channel $sram_channel]
}
