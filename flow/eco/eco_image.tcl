# ==========================================================================
# eco_image.tcl : picture of the ECO's cells in the routed top
# ==========================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Window round the cells that the ECO added, 15 um wider on every side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![string match *flush_waiting* $name]} continue
  set bbox [$inst getBBox]
  lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
  if {![llength $box]} {
    set box [list $x0 $y0 $x1 $y1]
  } else {
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
}
if {![llength $box]} {
  error "eco_image: no cell of the ECO in $::env(IMAGE_DEF)"
}
lassign $box x0 y0 x1 y1
set margin [expr {15 * $dbu}]
set ::eco_window [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
puts [format "ECO window %.1f %.1f %.1f %.1f um" {*}$::eco_window]

# Cells only, without wires, so that the highlighted patch shows: the ECO's
# gates in the first colour, its three registers in the second.
set draw {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco_*" -highlight 0
  select -type Inst -name "*flush_waiting*" -highlight 1
  gui::clear_selections
  save_image -area $::eco_window -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
gui::show $draw false
