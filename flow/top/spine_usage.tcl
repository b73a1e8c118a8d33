# ==========================================================================
# spine_usage.tcl : global route track use across the spine
# ==========================================================================
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TOP_FLOW_DIR) geometry.tcl]

# The flow's own guides where a global route stage has run, else a global
# route of the placed top
if {[info exists ::env(SPINE_GUIDE)]} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set guide_file $::env(SPINE_GUIDE)
} else {
  load_design 3_place.odb 3_place.sdc
  source $::env(FASTROUTE_TCL)
  global_route -verbose
  set guide_file $::env(OBJECTS_DIR)/spine_usage.guide
  write_guides $guide_file
}

set top [top_geometry]
dict with top {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cuts across the spine
# --------------------------------------------------------------------------
# Each cut is a vertical line through the spine band: at the middle of each
# slice and just west of the export column, where all four eviction buses
# run side by side.
set cuts [list \
  [expr {$west_x + $slice_width / 2}] \
  [expr {$east_x + $slice_width / 2}] \
  [expr {$column_x0 - 1.0}]]
set y0 [expr {round($spine_y0 * $dbu)}]
set y1 [expr {round($spine_y1 * $dbu)}]

# guide boxes on horizontal layers that cross each cut
set crossings [dict create]
set guides [open $guide_file]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 gy0 x1 gy1 layer
  if {$layer ni {M2 M4 M6}} continue
  if {$gy1 <= $y0 || $gy0 >= $y1} continue
  foreach cut $cuts {
    set x [expr {round($cut * $dbu)}]
    if {$x0 < $x && $x1 > $x} {
      dict incr crossings [list $cut $layer]
    }
  }
}
close $guides

# --------------------------------------------------------------------------
# Tracks in the band
# --------------------------------------------------------------------------
set adjustment 0.25
puts [format "%-10s %-6s %8s %8s %8s %7s" cut layer tracks usable nets use]
foreach cut $cuts {
  set total_nets 0
  set total_usable 0.0
  foreach name {M2 M4 M6} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y > $y0 && $y < $y1} { incr tracks }
    }
    set usable [expr {$tracks * (1.0 - $adjustment)}]
    set nets [expr {[dict exists $crossings [list $cut $name]] ? [dict get $crossings [list $cut $name]] : 0}]
    puts [format "%-10.1f %-6s %8d %8.0f %8d %6.1f%%" $cut $name $tracks $usable $nets [expr {100.0 * $nets / $usable}]]
    incr total_nets $nets
    set total_usable [expr {$total_usable + $usable}]
  }
  puts [format "%-10.1f %-6s %8s %8.0f %8d %6.1f%%" $cut all "" $total_usable $total_nets [expr {100.0 * $total_nets / $total_usable}]]
}
