# ==========================================================================
# sram_gate_image.tcl : picture of the SRAM clock gates
# ==========================================================================
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen; DEF names the layout and
# IMAGE the PNG.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/fakeram_256x128.lef
read_def $::env(DEF)

# Window round the gates of ways 0 and 1, 8 um wider on every side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates 0
foreach inst [$block getInsts] {
  if {![string match {g_way\\\[[01]\\\]*u_clock_gate.u_icg} [$inst getName]]} continue
  set box [$inst getBBox]
  if {$gates == 0} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  incr gates
}
if {$gates == 0} {
  error "sram_gate_image: no SRAM clock gate in $::env(DEF)"
}
set margin [expr {8 * $dbu}]
set ::gate_window [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
puts [format "SRAM clock gates %d, window %.1f %.1f %.1f %.1f um" $gates {*}$::gate_window]

# Cells without wires: the gates in the first colour, the SRAMs' own clock
# buffers in the second
set draw {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "*u_clock_gate.u_icg" -highlight 0
  select -type Inst -name "clkbuf_sram_*" -highlight 1
  gui::clear_selections
  save_image -area $::gate_window -width 900 $::env(IMAGE)
}
gui::show $draw false
