# ==========================================================================
# outline.tcl : die and core from the slice view
# ==========================================================================
source [file join $::env(TOP_FLOW_DIR) geometry.tcl]

# The stock floorplan step repairs setup before any stage has read the
# unused cells, and chose INVxp33 and NOR2xp67 cells there.
set_dont_use $::env(DONT_USE_CELLS)

set top [top_geometry]
dict with top {}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# outline report
puts [format "Top outline      %8.3f x %7.3f um" $width $height]
puts [format "Slice            %8.3f x %7.3f um" $slice_width $slice_height]
puts [format "Spine            %8.3f um, y %.3f to %.3f" $spine $spine_y0 $spine_y1]
puts [format "Slice channel    %8.3f um" $channel]
puts [format "Export column    %8.3f um, x %.3f to %.3f" $column $column_x0 $column_x1]
puts [format "SRAM channel     %8.3f um" $sram_channel]
puts [format "Spine east end   %8.3f um beyond the east slices" $spine_end]
