# ==========================================================================
# bump_sources.tcl : supply feed points under the bump pads
# ==========================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BUMP_DB) 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# --------------------------------------------------------------------------
# M9 straps of each supply net
# --------------------------------------------------------------------------
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    utl::error FLW 961 "no M9 straps on $name"
  }
}

# --------------------------------------------------------------------------
# Bump array
# --------------------------------------------------------------------------
# Bumps stand on a square grid centred on the core, VDD and VSS in a
# checkerboard, every pad wholly over the core. Each bump feeds its own
# net's straps under the pad at three points along each strap.
set columns [expr {int(($core_x1 - $core_x0 - $pad) / $pitch) + 1}]
set rows    [expr {int(($core_y1 - $core_y0 - $pad) / $pitch) + 1}]
set first_x [expr {($core_x0 + $core_x1 - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($core_y0 + $core_y1 - ($rows - 1) * $pitch) / 2}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > $pad / 2.0} continue
      foreach offset [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y < $strap_y0 || $point_y > $strap_y1} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr fed
      }
    }
    if {$fed == 0} {
      utl::error FLW 962 "bump $net at ($x, $y) lies over no $net strap"
    }
    dict incr bumps $net
  }
}

# --------------------------------------------------------------------------
# Sign-off sources
# --------------------------------------------------------------------------
set out [open $::env(BUMP_SOURCES) w]
puts $out "# [format {%d x %d bumps at %.1f um pitch, %.1f um pads} $columns $rows $pitch $pad]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
  puts [format "%s: %d bumps, %d feed points" $net [dict get $bumps $net] [llength [dict get $points $net]]]
}
close $out
